"""Writes the two layouts that the strict antenna check is tested on.

Each holds one gate: Activ crossed by a 0.13 um GatPoly finger, whose poly
runs out to a contact under a Metal1 line 200 um long and 0.5 um wide. The
line's 100 um2 over the gate's 0.13 um2 is a ratio of about 770, against the
kit's limit of 200 on Metal1. In antenna_protected.gds a second Activ island
of 1 um2, contacted from the same line, stands as the diode; in
antenna_unprotected.gds it is left out.

Usage: python3 tests/cases/antenna_cases.py OUTDIR
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    # The gate: 1 um of Activ crossed by the poly finger
    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.5, 0.565, 2.0)
    # The poly ends in a landing pad with a contact, under the Metal1 line
    box(GATPOLY, 0.3, 2.0, 0.7, 2.4)
    box(CONT, 0.42, 2.12, 0.58, 2.28)
    box(METAL1, 0.25, 1.95, 200.25, 2.45)
    if diode:
        # An island of Activ at the far end of the line, contacted from it
        box(ACTIV, 199.0, 1.7, 200.0, 2.7)
        box(CONT, 199.42, 2.12, 199.58, 2.28)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    write(f"{out}/antenna_unprotected.gds", diode=False)
    write(f"{out}/antenna_protected.gds", diode=True)


if __name__ == "__main__":
    main()
