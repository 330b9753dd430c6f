# Layout picture from a DEF

import os

import pya

# Take LEF paths from the working directory, since KLayout looks for relative ones beside the DEF
def_file = globals().get("def")
lef_files = [os.path.abspath(name) for name in globals().get("lefs", "").split(",") if name]
png_file = globals().get("png")
width = int(globals().get("width", "800"))

if not def_file or not png_file:
    raise SystemExit("layout_picture: give -rd def=FILE and -rd png=FILE")

# Read the DEF with its LEF views
print(f"layout_picture: reading {def_file}")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)

# Draw every layer, cell outlines on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Write the picture in the die's aspect ratio
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"layout_picture: wrote {png_file} ({width} x {height})")
