# klayout -zz -rd input=build/pnr/gds/6_sealed.gds -rd output=build/pnr/6_final.gds -r scripts/fill_gds.py
import sys

import klayout.db as db

layout = db.Layout()
layout.read(input)  # noqa: F821 (given with -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype, skip_cells=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    if skip_cells:
        iterator.unselect_cells([layout.cell(name).cell_index() for name in skip_cells if layout.cell(name)])
    region = db.Region(iterator)
    region.merge()
    return region


def fill(name, area, pitch_x, pitch_y, shapes, origin=db.Point(0, 0)):
    """Repeats a tile of pitch_x by pitch_y um over area, wherever the whole tile fits, and adds its shapes
    to the top cell. shapes lists the fill boxes of the tile as (layer, left, bottom, right, top) in um.
    The tiles stand on one grid from origin. Returns the part of area that no tile covers."""
    tile = layout.create_cell("fill_" + name)
    holder = layout.create_cell("fill_holder_" + name)
    layers = set()
    for layer, left, bottom, right, upper in shapes:
        layers.add(layer)
        tile.shapes(layout.layer(layer, 22)).insert(db.Box(um(left), um(bottom), um(right), um(upper)))
    remaining = db.Region()
    holder.fill_region(area, tile.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), origin,
                       remaining, db.Vector(0, 0), None)
    for layer in sorted(layers):
        index = layout.layer(layer, 22)
        boxes = db.Region(holder.begin_shapes_rec(index))
        top.shapes(index).insert(boxes)
        print("%-10s %2d/22 %8d fill shapes" % (name, layer, boxes.count()), flush=True)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    return remaining


# CHIP AREA
# Fill stays inside the seal ring, 5 um from its inner edge.
seal = shapes_of(39, 0)
if seal.is_empty():
    print("no seal ring (EdgeSeal 39/0) in %s" % input)  # noqa: F821
    sys.exit(1)
chip = seal.holes().sized(-um(5.0))

macros = [cell.name for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
macro_outlines = db.Region()
outlines = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("sg13g2_") or \
            layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_") or \
            layout.cell(instance.cell_index).name.startswith("bondpad"):
        outlines.insert(instance.bbox())
    if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
        macro_outlines.insert(instance.bbox())
outlines.merge()
macro_outlines.merge()

# ACTIV AND GATPOLY
# No device layer may lie over a cell, so the cell outlines are the keep-out,
# with the few front-end shapes drawn in the top cell itself.
# A tile holds two Activ squares of 5 um, 1 um apart, and a GatPoly bar of
# 2 by 5 um beside them, spaced by the 1.1 um that each needs from the
# other. That fills 55% of the free area with Activ and 11% with GatPoly.
# The cells and SRAMs leave Activ below its global minimum of 35%, and the
# free area outside them is only about 11% of the die, so the tile favours
# Activ. GatPoly has 15.4% from the cells alone against its minimum of 15%.
keep_out = outlines.sized(um(1.5))
for layer, datatype in ((1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (46, 21), (1, 23), (5, 23)):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        keep_out += db.Region(top.shapes(index)).sized(um(1.1))
remaining = fill("Activ", chip - keep_out, 15.2, 6.0,
                 [(1, 0.0, 0.5, 5.0, 5.5), (1, 6.0, 0.5, 11.0, 5.5), (5, 12.1, 0.5, 14.1, 5.5)])

# Strips too narrow for that tile take Activ squares alone, 1 um from their
# tile edge sideways and 1.1 um above and below, which keeps them clear of
# the tiles beside them.
fill("Activ_only", remaining, 7.0, 7.2, [(1, 1.0, 1.1, 6.0, 6.1)])

# METALS
# Bars of 5 by 2 um, 1 um apart, in open ground, where they keep 1 um from
# the layer's own shapes (0.5 um of keep-out and 0.5 um of margin in their
# tile). The bars fill 56% of open ground, which keeps a window with little
# metal of its own under the 75% maximum. Squares of 1 um, 0.44 um apart,
# then fill what the bars leave: their keep-out of 0.22 um and their margin
# of 0.22 um in the tile hold them 0.44 um from the layer's shapes, just over
# the 0.42 um that the rules ask for fill to metal and fill to fill. They
# stand first on one grid, then on the same grid shifted by half a pitch in
# the gaps that the first one missed. In run final, whose squares kept 0.75 um from the
# layer's shapes on one grid, the routed core left Metal2 with its fill at
# 24.7% in the window at (400, 800) um against the 25% minimum, because most
# gaps between routes were too narrow for a square with those margins.
# The SRAMs take Metal1 to Metal4 whole, so their outlines stand for their
# shapes there.
trans = shapes_of(26, 0).sized(um(1.0))  # the TRANS layer keeps 1 um from metal fill
square = 1.0
square_gap = 0.44
square_pitch = square + square_gap
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    if layer == 67:
        metal = shapes_of(layer, 0) + shapes_of(layer, 2)
    else:
        metal = shapes_of(layer, 0, macros) + shapes_of(layer, 2, macros) + macro_outlines
    metal += shapes_of(layer, 23) + shapes_of(160, 0)
    bar_ground = chip - (metal.sized(um(0.5)) + trans)
    remaining = fill(name, bar_ground, 6.0, 3.0, [(layer, 0.5, 0.5, 5.5, 2.5)])
    bar_tiles = bar_ground - remaining
    square_ground = chip - (metal.sized(um(square_gap / 2)) + trans) - bar_tiles
    tile = [(layer, square_gap / 2, square_gap / 2, square_gap / 2 + square, square_gap / 2 + square)]
    remaining = fill(name + "_small", square_ground, square_pitch, square_pitch, tile)
    fill(name + "_gaps", remaining, square_pitch, square_pitch, tile,
         origin=db.Point(um(square_pitch / 2), um(square_pitch / 2)))

# TOP METALS
# Squares of 10 um, 3 um from the grid, the ring and the pads.
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    keep_out = (shapes_of(layer, 0) + shapes_of(layer, 2) + shapes_of(layer, 23) + shapes_of(160, 0)).sized(um(3.0))
    keep_out += shapes_of(9, 0).sized(um(3.0))
    fill(name, chip - keep_out, 13.0, 13.0, [(layer, 1.5, 1.5, 11.5, 11.5)])

layout.write(output)  # noqa: F821 (given with -rd)
print("wrote %s" % output)  # noqa: F821
