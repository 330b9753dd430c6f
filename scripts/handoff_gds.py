# Hand-off GDS read back, run in KLayout:
#   klayout -b -r scripts/handoff_gds.py -rd gds=FILE -rd design=NAME -rd size=WIDTHxHEIGHT -rd cells=A,B

import pya

layout = pya.Layout()
layout.read(gds)
print(f"handoff-check: {gds} read, {layout.cells()} cells, database unit {layout.dbu} um")

# Check the top cell and its outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    raise RuntimeError(f"handoff-check: top cells {tops}, expected {design} alone")
top = layout.cell(design)
box = top.dbbox()
width, height = (float(value) for value in size.split("x"))
print(f"handoff-check: {design} spans {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um")
if not (-1.0 <= box.left <= 1.0 and -1.0 <= box.bottom <= 1.0 and abs(box.right - width) <= 1.0 and abs(box.top - height) <= 1.0):
    raise RuntimeError(f"handoff-check: {design} does not match its abstract's {width:.2f} x {height:.2f} um within 1 um")

# Check that each merged macro is placed and has its own shapes
for name in cells.split(","):
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError(f"handoff-check: {gds} holds no cell {name}")
    if cell.is_ghost_cell() or cell.bbox().empty():
        raise RuntimeError(f"handoff-check: {name} in {gds} is empty, so its layout was not merged")
    if cell.parent_cells() == 0:
        raise RuntimeError(f"handoff-check: {name} in {gds} is placed nowhere")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    print(f"handoff-check: {name} merged, {cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um, {placed} placed in {design} itself")
