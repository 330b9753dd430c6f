"""Layouts for the self-test of the strict antenna check (make antenna-check-selftest).

Writes two small GDS files, each with one transistor gate of 0.2 um2 whose poly is joined
by a contact to a Metal1 plate of 100 um2, a ratio of 500 against the kit's limit of 200:
  bad.gds   the plate joins no diffusion, so the check must fail (Ant.b on Metal1);
  good.gds  the same plate also joins 1 um2 of n+ diffusion by a contact, a diode from
            Metal1 up, so the check must pass;
  late.gds  the diode joins the plate only through Via1 and Metal2, so the plate's Metal1
            counts unprotected and the check must fail, where the kit's own deck counts
            the diode for every layer.
Layers are the kit's drawing layers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0,
Metal2 10/0, Via1 19/0.

Run with a Python that has the klayout module:  $PYTHON_EXE scripts/antenna_fixture.py DIR
"""

import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    """Draw a rectangle, corners in um."""
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def fixture(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("fixture")
    # Transistor: Activ 2.0 x 1.0, poly 0.2 wide across it, so the gate is 0.2 x 1.0
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.9, -0.3, 1.1, 1.3)
    # Poly pad off the Activ with a contact up to Metal1
    box(cell, layout, GATPOLY, 0.7, 1.3, 1.3, 1.9)
    box(cell, layout, CONT, 0.92, 1.52, 1.08, 1.68)
    # Metal1 plate of 100 um2 over the contact
    box(cell, layout, METAL1, 0.0, 1.4, 100.0, 2.4)
    if diode == "metal1":
        # 1 um2 of n+ diffusion under the far end of the plate, joined by a contact
        box(cell, layout, ACTIV, 98.0, 1.4, 99.0, 2.4)
        box(cell, layout, CONT, 98.42, 1.82, 98.58, 1.98)
    elif diode == "metal2":
        # The same diffusion beyond the plate, under a Metal1 pad of its own, which a Metal2
        # strap joins to the plate through two Via1 cuts
        box(cell, layout, ACTIV, 102.0, 1.4, 103.0, 2.4)
        box(cell, layout, CONT, 102.42, 1.82, 102.58, 1.98)
        box(cell, layout, METAL1, 101.8, 1.4, 103.2, 2.4)
        box(cell, layout, METAL2, 98.0, 1.6, 103.0, 2.2)
        box(cell, layout, VIA1, 98.4, 1.8, 98.59, 1.99)
        box(cell, layout, VIA1, 102.4, 1.8, 102.59, 1.99)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_fixture.py DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    fixture(os.path.join(out, "bad.gds"), diode=None)
    fixture(os.path.join(out, "good.gds"), diode="metal1")
    fixture(os.path.join(out, "late.gds"), diode="metal2")
    print(f"antenna_fixture: wrote bad.gds, good.gds and late.gds in {out}")


if __name__ == "__main__":
    main()
