"""Space beside wide TopMetal2 lines on a GDS (make tm2-space-check).

The kit's recommended rule TM2.bR asks 5.0 um between TopMetal2 lines where at least one of
them is wider than 5.0 um and they run side by side for more than 50.0 um. The kit's deck
measures it as a separation between the layer and its own wide part, which finds no pair of
separate lines (two straps 8 um wide and 4 um apart over their whole length pass it), so this
check measures the space itself: every space under 5.0 um with a parallel run over 50.0 um,
one of whose edges lies on a line wider than 5.0 um, is a marker. It fails on any marker, on
a missing or unreadable GDS, on a missing top cell, and on a GDS without TopMetal2.

Run with a Python that has the klayout module:
  $PYTHON_EXE scripts/tm2_space.py GDS TOPCELL
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tm2_space.py GDS TOPCELL")
    path, name = sys.argv[1:]
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        print(f"tm2-space: FAILED: cannot read {path}: {error}")
        sys.exit(1)
    cell = layout.cell(name)
    if cell is None:
        print(f"tm2-space: FAILED: no cell {name} in {path}")
        sys.exit(1)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"tm2-space: FAILED: no TopMetal2 in {path}")
        sys.exit(1)
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        print(f"tm2-space: FAILED: no TopMetal2 shape under {name}")
        sys.exit(1)
    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(SPACE / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(RUN / dbu)) + 1, None)
    wide_edges = wide.edges()
    markers = []
    for pair in pairs.each():
        beside = db.Edges([pair.first, pair.second]).interacting(wide_edges)
        if not beside.is_empty():
            markers.append(pair)
    print(f"tm2-space: {metal.count()} TopMetal2 shapes under {name}, {wide.count()} wider than {WIDTH} um, "
          f"{pairs.count()} spaces under {SPACE} um over a run of more than {RUN} um")
    for pair in markers[:20]:
        box = pair.bbox()
        space = pair.distance() * dbu
        print(f"  space {space:.2f} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
              f"run {max(box.width(), box.height()) * dbu:.2f} um")
    if markers:
        print(f"tm2-space: FAILED: {len(markers)} spaces under {SPACE} um beside a TopMetal2 line wider than {WIDTH} um")
        sys.exit(1)
    print("tm2-space: PASS")


if __name__ == "__main__":
    main()
