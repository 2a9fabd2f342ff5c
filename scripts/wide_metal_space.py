"""Space beside wide TopMetal2 lines in a GDS, by the kit's recommended rule TM2.bR: where one of two TopMetal2
lines is wider than 5.0 um and they run side by side for more than 50.0 um, they must stand 5.0 um apart. The
sign-off DRC leaves the kit's recommended rules out. Inductor areas (IND) are left out of the wide lines, as the
kit's deck leaves them.

Usage: python3 scripts/wide_metal_space.py GDS TOPCELL
       python3 scripts/wide_metal_space.py --self-test WORKDIR
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
WIDTH = 5.0
SPACE = 5.0
RUN = 50.0


def markers(layout, top):
    def region(layer):
        return db.Region(top.begin_shapes_rec(layout.layer(*layer))).merged()

    def units(microns):
        return int(round(microns / layout.dbu))

    metal = region(TOPMETAL2)
    half = units(WIDTH / 2)
    wide_edges = (metal - region(IND)).sized(-half).sized(half).edges()
    pairs = metal.space_check(units(SPACE), min_projection=units(RUN) + 1)
    found = []
    for pair in pairs.each():
        if db.Edges([pair.first, pair.second]).interacting(wide_edges).count():
            found.append(pair.bbox().to_dtype(layout.dbu))
    return found


def check(path, cell):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        print(f"FAIL TM2.bR: no cell {cell} in {path}")
        return 1
    found = markers(layout, top)
    for box in found:
        print(f"  marker at ({box.center().x:.2f}, {box.center().y:.2f}), {box.width():.2f} by {box.height():.2f} um")
    if found:
        print(f"FAIL TM2.bR: {len(found)} places where TopMetal2 beside a wide line stands under {SPACE} um")
        return 1
    print(f"PASS TM2.bR: TopMetal2 beside every wide line keeps {SPACE} um over runs of more than {RUN} um")
    return 0


def self_test(work):
    """Two 12 um rails 100 um long must fail at 3 um apart and pass at 5 um."""
    status = 0
    for gap, expected in ((3.0, 1), (5.0, 0)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("rails")
        index = layout.layer(*TOPMETAL2)
        top.shapes(index).insert(db.DBox(0, 0, 100, 12))
        top.shapes(index).insert(db.DBox(0, 12 + gap, 100, 24 + gap))
        path = f"{work}/rails_{gap:.0f}um.gds"
        layout.write(path)
        verdict = check(path, "rails")
        good = verdict == expected
        print(f"{'PASS' if good else 'FAIL'} TM2.bR self-test: rails {gap} um apart gave exit {verdict}")
        status |= not good
    return status


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--self-test":
        return self_test(sys.argv[2])
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    return check(sys.argv[1], sys.argv[2])


if __name__ == "__main__":
    sys.exit(main())
