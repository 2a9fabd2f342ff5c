# klayout -zz -rd def_file=build/pnr/6_final.def -rd bondpad=build/pnr/gds/bondpad_70x70.gds -rd output=build/pnr/gds/6_merged.gds -r scripts/stream_gds.py
import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
references = os.path.join(kit, "libs.ref")
srams = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# The kit has no abstract of its bond pad, so the flow reads its own. The
# layout is made from the kit's own PCell. The DEF reader looks for a
# relative LEF path in the DEF's folder and, failing that, places a dummy
# macro with a warning only, which put each mirrored bond pad over its I/O
# cell. The path is therefore made absolute.
lef_files = [
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(references, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(references, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.abspath(os.path.join("flow", "bondpad_70x70.lef")),
] + [os.path.join(references, "sg13g2_sram", "lef", name + ".lef") for name in srams]

gds_files = [
    os.path.join(references, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(references, "sg13g2_io", "gds", "sg13g2_io.gds"),
] + [os.path.join(references, "sg13g2_sram", "gds", name + ".gds") for name in srams]

# BOND PAD
# The kit's PCell is centred on its origin, and the abstract has its corner
# there, so the layout is moved by half the pad.
pad = db.Layout()
pad.read(bondpad)  # noqa: F821 (given with -rd)
pad_cell = pad.cell("bondpad_70x70")
shift = db.Trans(pad_cell.bbox().width() // 2, pad_cell.bbox().height() // 2)
pad_cell.transform(shift)
if pad_cell.bbox().left != 0 or pad_cell.bbox().bottom != 0:
    print("bond pad layout is not 70 um square: %s" % pad_cell.bbox())
    sys.exit(1)

macro_layouts = [pad]
for path in gds_files:
    library = db.Layout()
    library.read(path)
    macro_layouts.append(library)

# READ
# Every cell of the DEF takes its layout from the kit's GDS. The DEF's own
# wires, vias and pins are mapped by the kit's layer map.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)  # noqa: F821 (given with -rd)
top = layout.top_cell()

# CHECKS
# A cell that found no layout stays empty and would pass unnoticed.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
# The SRAM views hold empty placeholder cells of their own.
empty = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# BOND PAD BRIDGES
# The database bridges the 5 um between each bond pad and its I/O cell on
# Metal3 to Metal5 only, since signal wiring ends on Metal5. TopMetal1 and
# TopMetal2 get the same bridge here, because the exit length of Pad.fR
# counts on every layer of the bond pad.
bond_boxes = []
cell_boxes = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name == "bondpad_70x70":
        bond_boxes.append(instance.bbox())
    elif name.startswith("sg13g2_IOPad"):
        cell_boxes.append(instance.bbox())

reach = int(round(10.0 / layout.dbu))
bridges = []
for bond in bond_boxes:
    for cell in cell_boxes:
        if cell.left <= bond.left and bond.right <= cell.right:
            if 0 < cell.bottom - bond.top <= reach:
                bridges.append(db.Box(bond.left, bond.top, bond.right, cell.bottom))
            elif 0 < bond.bottom - cell.top <= reach:
                bridges.append(db.Box(bond.left, cell.top, bond.right, bond.bottom))
        elif cell.bottom <= bond.bottom and bond.top <= cell.top:
            if 0 < cell.left - bond.right <= reach:
                bridges.append(db.Box(bond.right, bond.bottom, cell.left, bond.top))
            elif 0 < bond.left - cell.right <= reach:
                bridges.append(db.Box(cell.right, bond.bottom, bond.left, bond.top))
if len(bridges) != len(bond_boxes):
    print("found %d bond pad bridges for %d bond pads" % (len(bridges), len(bond_boxes)))
    sys.exit(1)
for layer in (126, 134):
    shapes = top.shapes(layout.layer(layer, 0))
    for bridge in bridges:
        shapes.insert(bridge)

layout.write(output)  # noqa: F821 (given with -rd)
print("streamed %s with %d cells" % (output, layout.cells()))  # noqa: F821
