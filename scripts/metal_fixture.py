"""Layouts for the self-test of the top-metal DRC check (make top-metal-drc-selftest).

Writes two small GDS files, each with two TopMetal2 (134/0) lines 8 um wide and 100 um long
side by side, as the power grid's corridor straps are drawn:
  bad.gds   4 um apart, under the 5 um that the kit's recommended rule TM2.bR asks beside a
            line wider than 5 um over a parallel run of more than 50 um: the check must fail;
  good.gds  6 um apart: the check must pass.

Run with a Python that has the klayout module:  $PYTHON_EXE scripts/metal_fixture.py DIR
"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def fixture(path, space):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("fixture")
    layer = layout.layer(*TOPMETAL2)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 8.0))
    cell.shapes(layer).insert(db.DBox(0.0, 8.0 + space, 100.0, 16.0 + space))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: metal_fixture.py DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    fixture(os.path.join(out, "bad.gds"), 4.0)
    fixture(os.path.join(out, "good.gds"), 6.0)
    print(f"metal_fixture: wrote bad.gds and good.gds in {out}")


if __name__ == "__main__":
    main()
