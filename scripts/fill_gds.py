# klayout -zz -rd input=build/pnr/gds/6_sealed.gds -rd output=build/pnr/6_final.gds -r scripts/fill_gds.py
#
# The fill gives the same shapes as the fill of one process that filled large polygons in one piece (commit
# 6d210db), faster in three ways:
# - The layer groups are independent of each other: Activ with GatPoly, each Metal layer with its bars and its
#   squares on two grids, and each TopMetal. Each group runs in a worker of its own, a klayout process of this
#   script with -rd group=NAME -rd part=FILE, which reads the input, fills its layers and writes their fill
#   shapes alone to a part file. Meanwhile this process reads the input and the finished parts; it then adds
#   the parts to the top cell in the order of the groups, as the fill of one process adds them, and writes the
#   output.
# - Large polygons of fill area are filled window by window (Filler.fill_region).
# - The shapes of a layer without those of the SRAMs are gathered without walking through the SRAMs' hierarchy,
#   and each layer is gathered once (Filler.shapes_of).
#
# -rd jobs=N runs at most N workers at a time (default 5, which with this process makes six; the slowest Metal
# layer sets the time). -rd jobs=1 runs every group in this process, one after the other, without workers.
# -rd windowed=0 fills large polygons in one piece, which gives the same fill more slowly.
import os
import shutil
import subprocess
import sys
import tempfile
import time

import klayout.db as db

GROUPS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The fill layers (datatype 22) in the order the fill first creates them, so that the output lists them in the
# same order as a fill of all groups in one process.
FILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]
# Workers start in this order, the slow metal layers first.
START_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Activ", "TopMetal1", "TopMetal2"]

# Polygons of the fill area wider or higher than this many pitches are filled in windows of that size.
WINDOW = 32

started = time.time()


def elapsed():
    return "%6.1f s" % (time.time() - started)


def variable(name, default=None):
    return globals().get(name, default)


class Filler:
    """The fill of the groups on one input. fill() adds its shapes to target (a cell of target_layout), which is
    the top cell of the input itself when all groups run in one process."""

    def __init__(self, path, target_layout=None, target=None):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu
        self.target_layout = target_layout or self.layout
        self.target = target or self.top
        self.cache = {}
        self.views = {}
        self.windowed = str(variable("windowed", "1")) != "0"
        self.prepare()

    def um(self, value):
        return int(round(value / self.dbu))

    def shapes_of(self, layer, datatype, skip_cells=()):
        """The merged shapes of layer/datatype in the whole hierarchy, without those of the cells named in
        skip_cells. The layers read here never change during the fill, so each region is built once."""
        key = (layer, datatype, tuple(skip_cells))
        if key not in self.cache:
            self.cache[key] = self._shapes_of(layer, datatype, skip_cells)
        return self.cache[key]

    def _shapes_of(self, layer, datatype, skip_cells):
        layout, top = self.layout, self.top
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        view = self.skip_view(skip_cells) if skip_cells else None
        if view is not None:
            # The same shapes as the iterator below with the cells unselected, gathered without walking
            # through the hierarchy of the skipped cells: the top cell's own shapes (a region from an iterator
            # leaves their properties out, as the iterator below does) and those under a cell that holds
            # every instance of the top cell but those of the skipped cells.
            own = top.begin_shapes_rec(index)
            own.max_depth = 0
            region = db.Region(view.begin_shapes_rec(index)) + db.Region(own)
        else:
            iterator = top.begin_shapes_rec(index)
            if skip_cells:
                iterator.unselect_cells([layout.cell(name).cell_index() for name in skip_cells if layout.cell(name)])
            region = db.Region(iterator)
        region.merge()
        return region

    def skip_view(self, skip_cells):
        """A cell with every instance of the top cell but those of skip_cells, or None where a skipped cell is
        also placed in a cell that is not skipped, which an unselected iterator would leave out there too."""
        key = tuple(skip_cells)
        if key not in self.views:
            layout, top = self.layout, self.top
            skipped = set(layout.cell(name).cell_index() for name in skip_cells if layout.cell(name))
            nested = any(parent != top.cell_index() and parent not in skipped
                         for index in skipped for parent in layout.cell(index).each_parent_cell())
            if nested:
                self.views[key] = None
            else:
                view = layout.create_cell("fill_skip_view")
                for instance in top.each_inst():
                    if instance.cell_index not in skipped:
                        view.insert(instance.cell_inst)
                self.views[key] = view
        return self.views[key]

    def fill(self, name, area, pitch_x, pitch_y, shapes, origin=db.Point(0, 0)):
        """Repeats a tile of pitch_x by pitch_y um over area, wherever the whole tile fits, and adds its shapes
        to the target cell. shapes lists the fill boxes of the tile as (layer, left, bottom, right, top) in um.
        The tiles stand on one grid from origin. Returns the part of area that no tile covers."""
        layout, um = self.layout, self.um
        tile = layout.create_cell("fill_" + name)
        holder = layout.create_cell("fill_holder_" + name)
        layers = set()
        for layer, left, bottom, right, upper in shapes:
            layers.add(layer)
            tile.shapes(layout.layer(layer, 22)).insert(db.Box(um(left), um(bottom), um(right), um(upper)))
        remaining = self.fill_region(holder, area, tile.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), origin)
        for layer in sorted(layers):
            index = layout.layer(layer, 22)
            boxes = db.Region(holder.begin_shapes_rec(index))
            self.target.shapes(self.target_layout.layer(layer, 22)).insert(boxes)
            print("%-10s %2d/22 %8d fill shapes  %s" % (name, layer, boxes.count(), elapsed()), flush=True)
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())
        return remaining

    def fill_region(self, holder, area, tile_index, pitch_box, origin):
        """The same as holder.fill_region(area, tile_index, pitch_box, origin, remaining, db.Vector(0, 0), None),
        which places the tile wherever its pitch box lies wholly in area on the grid from origin, and returns
        remaining, but faster on large polygons.

        fill_region takes each merged polygon of area on its own. It cuts the polygon into the pieces that are
        wide enough for a pitch box (which keeps every whole pitch box), places a tile on each grid cell that a
        piece covers wholly, and adds the polygon less its pitch boxes to remaining if any tile went into it.
        Its time grows steeply with the size of a polygon that has many holes, as the open ground round the
        routes and the gaps that the squares leave have: on the routed chip, Metal2's squares took 429 s in
        one call and 29 s window by window, its gaps 636 s and 36 s.

        Polygons larger than a window of WINDOW pitches are therefore cut into windows bounded by grid lines,
        so that each grid cell lies in one window and is covered by the window's part of the polygon exactly
        when it is covered by the polygon. The windows form four classes in a checkerboard of two by two, so
        that no two windows of one class touch, and each class is filled in one call. No window border runs
        within two pitches of an edge that is neither horizontal nor vertical (the 45 degree corners of the
        power rings), so such edges are cut and rasterized as in the whole polygon. The remaining parts of all
        windows, with those of the windows that took no tile, are the polygons less their pitch boxes; the
        polygons that took no tile at all come out again, as fill_region leaves them out of remaining.
        Smaller polygons are filled as before, in one call. Both ways gave the same tiles and the same
        remaining area in each of the 26 calls on the routed chip, and the same output on the power grid,
        placed and routed chips (scripts/gds_compare.py)."""
        remaining = db.Region()
        if not self.windowed:
            holder.fill_region(area, tile_index, pitch_box, origin, remaining, db.Vector(0, 0), None)
            return remaining
        pitch_x, pitch_y = pitch_box.width(), pitch_box.height()
        small = db.Region()
        large = db.Region()
        for polygon in area.each_merged():
            box = polygon.bbox()
            if box.width() <= WINDOW * pitch_x and box.height() <= WINDOW * pitch_y:
                small.insert(polygon)
            else:
                large.insert(polygon)
        if not large.is_empty():
            margin = 2 * (pitch_x + pitch_y)
            keep_x, keep_y = [], []
            for polygon in large.each():
                if not polygon.is_rectilinear():
                    for edge in polygon.each_edge():
                        if edge.dx() != 0 and edge.dy() != 0:
                            box = edge.bbox()
                            keep_x.append((box.left - margin, box.right + margin))
                            keep_y.append((box.bottom - margin, box.top + margin))
            box = large.bbox()
            xs = grid_cuts(box.left, box.right, origin.x, pitch_x, keep_x)
            ys = grid_cuts(box.bottom, box.top, origin.y, pitch_y, keep_y)
            classes = [db.Region() for number in range(4)]
            for i in range(len(xs) - 1):
                for j in range(len(ys) - 1):
                    classes[(i % 2) * 2 + j % 2].insert(db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]))
            parts = db.Region()
            untouched = db.Region()
            for windows in classes:
                part = large & windows
                if not part.is_empty():
                    holder.fill_region(part, tile_index, pitch_box, origin, parts, db.Vector(0, 0), untouched)
            remaining = (parts + untouched) - large.inside(untouched)
        if not small.is_empty():
            holder.fill_region(small, tile_index, pitch_box, origin, remaining, db.Vector(0, 0), None)
        return remaining

    def prepare(self):
        layout, top, um = self.layout, self.top, self.um
        # CHIP AREA
        # Fill stays inside the seal ring, 5 um from its inner edge.
        seal = self.shapes_of(39, 0)
        if seal.is_empty():
            print("no seal ring (EdgeSeal 39/0) in %s" % self.path)
            sys.exit(1)
        self.chip = seal.holes().sized(-um(5.0))

        self.macros = [cell.name for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]
        self.macro_outlines = db.Region()
        self.outlines = db.Region()
        for instance in top.each_inst():
            if layout.cell(instance.cell_index).name.startswith("sg13g2_") or \
                    layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_") or \
                    layout.cell(instance.cell_index).name.startswith("bondpad"):
                self.outlines.insert(instance.bbox())
            if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
                self.macro_outlines.insert(instance.bbox())
        self.outlines.merge()
        self.macro_outlines.merge()

    def run(self, group):
        if group == "Activ":
            self.activ()
        elif group.startswith("Metal"):
            self.metal(group, {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}[group])
        elif group.startswith("TopMetal"):
            self.top_metal(group, {"TopMetal1": 126, "TopMetal2": 134}[group])
        else:
            raise ValueError("unknown fill group %s" % group)

    # ACTIV AND GATPOLY
    # No device layer may lie over a cell, so the cell outlines are the keep-out,
    # with the few front-end shapes drawn in the top cell itself.
    # A tile holds two Activ squares of 5 um, 1 um apart, and a GatPoly bar of
    # 2 by 5 um beside them, spaced by the 1.1 um that each needs from the
    # other. That fills 55% of the free area with Activ and 11% with GatPoly.
    # The cells and SRAMs leave Activ below its global minimum of 35%, and the
    # free area outside them is only about 11% of the die, so the tile favours
    # Activ. GatPoly has 15.4% from the cells alone against its minimum of 15%.
    def activ(self):
        layout, top, um = self.layout, self.top, self.um
        keep_out = self.outlines.sized(um(1.5))
        for layer, datatype in ((1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0), (46, 21), (1, 23), (5, 23)):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                keep_out += db.Region(top.shapes(index)).sized(um(1.1))
        remaining = self.fill("Activ", self.chip - keep_out, 15.2, 6.0,
                              [(1, 0.0, 0.5, 5.0, 5.5), (1, 6.0, 0.5, 11.0, 5.5), (5, 12.1, 0.5, 14.1, 5.5)])

        # Strips too narrow for that tile take Activ squares alone, 1 um from their
        # tile edge sideways and 1.1 um above and below, which keeps them clear of
        # the tiles beside them.
        self.fill("Activ_only", remaining, 7.0, 7.2, [(1, 1.0, 1.1, 6.0, 6.1)])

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
    def metal(self, name, layer):
        um, chip, shapes_of = self.um, self.chip, self.shapes_of
        trans = shapes_of(26, 0).sized(um(1.0))  # the TRANS layer keeps 1 um from metal fill
        square = 1.0
        square_gap = 0.44
        square_pitch = square + square_gap
        if layer == 67:
            metal = shapes_of(layer, 0) + shapes_of(layer, 2)
        else:
            metal = shapes_of(layer, 0, self.macros) + shapes_of(layer, 2, self.macros) + self.macro_outlines
        metal += shapes_of(layer, 23) + shapes_of(160, 0)
        bar_ground = chip - (metal.sized(um(0.5)) + trans)
        remaining = self.fill(name, bar_ground, 6.0, 3.0, [(layer, 0.5, 0.5, 5.5, 2.5)])
        bar_tiles = bar_ground - remaining
        square_ground = chip - (metal.sized(um(square_gap / 2)) + trans) - bar_tiles
        tile = [(layer, square_gap / 2, square_gap / 2, square_gap / 2 + square, square_gap / 2 + square)]
        remaining = self.fill(name + "_small", square_ground, square_pitch, square_pitch, tile)
        self.fill(name + "_gaps", remaining, square_pitch, square_pitch, tile,
                  origin=db.Point(self.um(square_pitch / 2), self.um(square_pitch / 2)))

    # TOP METALS
    # Squares of 10 um, 3 um from the grid, the ring and the pads.
    def top_metal(self, name, layer):
        um, shapes_of = self.um, self.shapes_of
        keep_out = (shapes_of(layer, 0) + shapes_of(layer, 2) + shapes_of(layer, 23) + shapes_of(160, 0)).sized(um(3.0))
        keep_out += shapes_of(9, 0).sized(um(3.0))
        self.fill(name, self.chip - keep_out, 13.0, 13.0, [(layer, 1.5, 1.5, 11.5, 11.5)])


def grid_cuts(low, high, origin, pitch, keep_clear):
    """Grid lines origin + k * pitch from at or below low to at or above high, WINDOW pitches apart, but none
    inside an interval of keep_clear, where the next line past the interval is taken."""
    first = (low - origin) // pitch
    last = -((origin - high) // pitch)
    cuts = [origin + first * pitch]
    k = first + WINDOW
    while k < last:
        position = origin + k * pitch
        hits = [right for left, right in keep_clear if left <= position <= right]
        if hits:
            k = -((origin - max(hits) - 1) // pitch)
        else:
            cuts.append(position)
            k += WINDOW
    cuts.append(origin + last * pitch)
    return cuts


def worker(path, group, part):
    """Fills one group and writes its fill shapes alone, in a cell named as the input's top cell."""
    filler = Filler(path)
    layout = db.Layout()
    layout.dbu = filler.dbu
    filler.target_layout = layout
    filler.target = layout.create_cell(filler.top.name)
    filler.run(group)
    layout.write(part)


def klayout_binary():
    """The klayout command on the path, as the Makefile runs it, else the binary that runs this script."""
    return shutil.which("klayout") or os.path.realpath(sys.executable)


def main(path, output, jobs):
    script = os.path.abspath(__file__)
    if jobs <= 1:
        filler = Filler(path)
        for layer in FILL_LAYERS:
            filler.layout.layer(layer, 22)
        for group in GROUPS:
            filler.run(group)
        for view in filler.views.values():
            if view is not None:
                filler.layout.delete_cell(view.cell_index())
        filler.layout.write(output)
        print("wrote %s  %s" % (output, elapsed()))
        return

    folder = tempfile.mkdtemp(prefix="fill_parts.", dir=os.path.dirname(os.path.abspath(output)))
    klayout = klayout_binary()
    waiting = list(START_ORDER)
    running = {}
    parts = {}
    failed = []
    layout = None
    try:
        while (waiting or running) and not failed:
            while waiting and len(running) < jobs:
                group = waiting.pop(0)
                part = os.path.join(folder, group + ".gds")
                log = open(os.path.join(folder, group + ".log"), "w")
                process = subprocess.Popen([klayout, "-zz", "-rd", "input=" + path, "-rd", "group=" + group,
                                            "-rd", "part=" + part, "-rd", "windowed=%s" % variable("windowed", "1"),
                                            "-r", script],
                                           stdout=log, stderr=subprocess.STDOUT)
                running[group] = (process, log, time.time())
            # This process reads the input and each finished part while the workers run.
            if layout is None:
                layout = db.Layout()
                layout.read(path)
            time.sleep(0.2)
            for group, (process, log, start) in list(running.items()):
                if process.poll() is None:
                    continue
                log.close()
                del running[group]
                print("group %-10s done in %6.1f s (rc %d)  %s" % (group, time.time() - start, process.returncode,
                                                                   elapsed()), flush=True)
                if process.returncode != 0:
                    failed.append(group)
                else:
                    parts[group] = db.Layout()
                    parts[group].read(os.path.join(folder, group + ".gds"))
        for group in GROUPS:
            name = os.path.join(folder, group + ".log")
            if os.path.exists(name):
                sys.stdout.write(open(name).read())
        if failed:
            print("fill failed in %s" % " ".join(failed))
            sys.exit(1)

        # The parts go into the top cell in the order of the groups, each step's boxes as a region, as the fill
        # of all groups in one process adds them.
        top = layout.top_cell()
        indexes = dict((layer, layout.layer(layer, 22)) for layer in FILL_LAYERS)
        for group in GROUPS:
            part = parts[group]
            if part.dbu != layout.dbu or part.top_cell().name != top.name:
                print("part %s does not match the input" % group)
                sys.exit(1)
            for layer_index in part.layer_indexes():
                info = part.get_info(layer_index)
                if info.datatype != 22 or info.layer not in indexes:
                    print("part %s holds layer %s" % (group, info))
                    sys.exit(1)
                top.shapes(indexes[info.layer]).insert(db.Region(part.top_cell().shapes(layer_index)))
        layout.write(output)
        print("wrote %s  %s" % (output, elapsed()))
    finally:
        for group, (process, log, start) in running.items():
            process.kill()
            process.wait()
        shutil.rmtree(folder, ignore_errors=True)


if variable("group"):
    worker(variable("input"), variable("group"), variable("part"))
else:
    main(variable("input"), variable("output"), int(variable("jobs", 5)))
