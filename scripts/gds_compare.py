# python3 scripts/gds_compare.py A.gds B.gds [--threads N] [--tile UM] [--flat]
# python3 scripts/gds_compare.py --self-test A.gds [--threads N]
# klayout -zz -rd a=A.gds -rd b=B.gds [-rd threads=N] [-rd self_test=1] -r scripts/gds_compare.py
#
# Compares the geometry of two GDS files by XOR, layer by layer: for each layer/datatype found in either file it
# prints the number of polygons and the area in um2 that lie in one file and not in the other. It ends with PASS
# and exit code 0 when no layer differs, with FAIL and exit code 1 otherwise. Texts are not compared.
#
# Where both files hold the same cells with the same instances (a fill run against another on the same input),
# each cell is XORed with its namesake on its own shapes, which is exact and far faster than flattening the
# SRAM arrays; otherwise, or with --flat, the flattened top cells are XORed in tiles.
#
# --self-test checks the comparison itself on A: A against itself must pass, and A against a copy without one of
# its fill boxes (the first shape of the top cell on a layer of datatype 22, else the first shape of the top
# cell) must fail on that layer alone with the box's area, both cell by cell and flat.
import argparse
import os
import shutil
import sys
import tempfile
import time

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layer_map(layout):
    return dict(((info.layer, info.datatype), index) for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes()))


def instances(layout, cell):
    """The instances of cell as sortable descriptions: child name, transformation and array vectors."""
    result = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        trans = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
        if array.is_regular_array():
            vectors = "%s*%d %s*%d" % (array.a, array.na, array.b, array.nb)
        else:
            vectors = ""
        result.append("%s %s %s" % (layout.cell(instance.cell_index).name, trans, vectors))
    return sorted(result)


def same_hierarchy(layout_a, top_a, layout_b, top_b):
    """None if the cells under both top cells have the same names and instances, else why not."""
    if top_a.name != top_b.name:
        return "top cells %s and %s" % (top_a.name, top_b.name)
    cells_a = set(layout_a.cell(index).name for index in top_a.called_cells()) | {top_a.name}
    cells_b = set(layout_b.cell(index).name for index in top_b.called_cells()) | {top_b.name}
    if cells_a != cells_b:
        return "%d cells in one file alone" % len(cells_a ^ cells_b)
    for name in sorted(cells_a):
        if instances(layout_a, layout_a.cell(name)) != instances(layout_b, layout_b.cell(name)):
            return "instances of cell %s" % name
    return None


def tiled_xor(top_a, top_b, keys, layers_a, layers_b, dbu, threads, tile, depth=None):
    """XOR of every layer in keys over the top cells, flat or (depth 0) of their own shapes alone, in tiles
    taken from both files and XORed in several threads. Returns {key: merged XOR region}."""
    layout_a, layout_b = top_a.layout(), top_b.layout()
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    box = top_a.bbox() + top_b.bbox()
    if box.empty():
        box = db.Box(0, 0, 1, 1)
    processor.frame = db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    empty_a = layout_a.cell(layout_a.add_cell("gds_compare_empty"))
    empty_b = layout_b.cell(layout_b.add_cell("gds_compare_empty"))
    empty_layer_a, empty_layer_b = layout_a.layer(), layout_b.layer()

    def iterator(top, empty, layers, empty_layer, key):
        if key in layers:
            shapes = top.begin_shapes_rec(layers[key])
        else:
            shapes = empty.begin_shapes_rec(empty_layer)
        if depth is not None:
            shapes.max_depth = depth
        return shapes

    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input("a%d" % number, iterator(top_a, empty_a, layers_a, empty_layer_a, key))
        processor.input("b%d" % number, iterator(top_b, empty_b, layers_b, empty_layer_b, key))
        outputs[key] = db.Region()
        processor.output("x%d" % number, outputs[key])
        script.append("_output(x%d, a%d ^ b%d, true)" % (number, number, number))
    if keys:
        processor.queue(";".join(script))
        processor.execute("XOR")
    for region in outputs.values():
        region.merge()
    return outputs


def compare(path_a, path_b, threads=4, tile=500.0, quiet=False, flat=False, only=None):
    """Returns {(layer, datatype): (polygons, area in um2)} of the XOR of the two files, every layer included.

    Where both files hold the same cells with the same instances, each cell is compared with its namesake on
    its own shapes (the top cell in tiles and threads), since equal cells under equal instances give equal flat
    geometry; the areas are then those of the cells' own shapes. Otherwise, or with flat, the flattened top
    cells are compared. only limits the comparison to the layers it lists."""
    started = time.time()
    layout_a, top_a = read(path_a)
    layout_b, top_b = read(path_b)
    if layout_a.dbu != layout_b.dbu:
        raise RuntimeError("database units differ: %g and %g" % (layout_a.dbu, layout_b.dbu))
    dbu = layout_a.dbu
    layers_a = layer_map(layout_a)
    layers_b = layer_map(layout_b)
    keys = sorted(set(layers_a) | set(layers_b))
    if only is not None:
        keys = [key for key in keys if key in only]
    if not quiet:
        print("%s: top cell %s, %d layers" % (path_a, top_a.name, len(layers_a)))
        print("%s: top cell %s, %d layers" % (path_b, top_b.name, len(layers_b)))

    reason = "flat comparison asked for" if flat else same_hierarchy(layout_a, top_a, layout_b, top_b)
    result = {}
    if reason is None:
        mode = "cell by cell (same cells and instances in both)"
        top_xor = tiled_xor(top_a, top_b, keys, layers_a, layers_b, dbu, threads, tile, depth=0)
        for key in keys:
            result[key] = [top_xor[key].count(), top_xor[key].area()]
        for index in top_a.called_cells():
            cell_a = layout_a.cell(index)
            cell_b = layout_b.cell(cell_a.name)
            for key in keys:
                region_a = db.Region(cell_a.shapes(layers_a[key])) if key in layers_a else db.Region()
                region_b = db.Region(cell_b.shapes(layers_b[key])) if key in layers_b else db.Region()
                if region_a.is_empty() and region_b.is_empty():
                    continue
                xor = region_a ^ region_b
                result[key][0] += xor.count()
                result[key][1] += xor.area()
        result = dict((key, (count, area * dbu * dbu)) for key, (count, area) in result.items())
    else:
        mode = "flat (%s)" % reason
        flat_xor = tiled_xor(top_a, top_b, keys, layers_a, layers_b, dbu, threads, tile)
        result = dict((key, (region.count(), region.area() * dbu * dbu)) for key, region in flat_xor.items())

    if not quiet:
        print("XOR %s" % mode)
        print("%-9s %10s %14s" % ("layer", "polygons", "area um2"))
        for key in keys:
            count, area = result[key]
            print("%3d/%-5d %10d %14.4f%s" % (key[0], key[1], count, area, "  DIFFERS" if count else ""))
        print("compared %d layers in %.1f s with %d threads" % (len(keys), time.time() - started, threads))
    return result


def differing(result):
    return [key for key, (count, area) in sorted(result.items()) if count]


def run_self_test(path, threads, tile):
    """A against itself passes; A without one fill box fails on that box's layer alone, cell by cell and
    flat, with the box's area."""
    folder = tempfile.mkdtemp(prefix="gds_compare_self_test.", dir=os.path.dirname(os.path.abspath(path)))
    ok = True
    try:
        layout, top = read(path)
        chosen = None
        for datatypes in ((22,), None):
            for index in layout.layer_indexes():
                if (datatypes is None or layout.get_info(index).datatype in datatypes) and \
                        not top.shapes(index).is_empty():
                    chosen = index
                    break
            if chosen is not None:
                break
        if chosen is None:
            print("self-test: %s has no shape in its top cell to remove" % path)
            return False
        shape = next(iter(top.shapes(chosen).each()))
        info = layout.get_info(chosen)
        key = (info.layer, info.datatype)
        # The area that the copy loses: the box less whatever else covers it on its layer.
        removed = db.Region(shape.polygon)
        rest = db.Region(top.begin_shapes_rec_overlapping(chosen, shape.bbox()))
        rest -= removed
        lost = (removed - rest).area() * layout.dbu * layout.dbu
        print("self-test: removing %s on %d/%d from a copy of %s (%.4f um2 uncovered)" %
              (shape, info.layer, info.datatype, path, lost))
        top.shapes(chosen).erase(shape)
        bad = os.path.join(folder, "bad.gds")
        layout.write(bad)

        print("self-test: %s against itself" % path)
        found = differing(compare(path, path, threads, tile))
        if found:
            print("self-test: a file against itself differs on %s" % found)
            ok = False
        for flat in (False, True):
            print("self-test: %s against the copy without the box, %s" % (path, "flat on that layer" if flat
                                                                           else "every layer"))
            result = compare(path, bad, threads, tile, flat=flat, only=[key] if flat else None)
            found = differing(result)
            if lost > 0 and found != [key]:
                print("self-test: expected a difference on %d/%d alone, found %s" % (key + (found,)))
                ok = False
            elif abs(result[key][1] - lost) > 1e-6:
                print("self-test: expected %.4f um2 of difference, found %.4f" % (lost, result[key][1]))
                ok = False
            elif lost == 0:
                print("self-test: the removed box lay under other shapes; no difference expected")
        if lost == 0:
            print("self-test: the removed box was covered by other shapes, which tests nothing")
            ok = False
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    print("self-test %s" % ("PASS" if ok else "FAIL"))
    return ok


def main(arguments):
    parser = argparse.ArgumentParser(description="XOR of two GDS files, layer by layer")
    parser.add_argument("files", nargs="+", help="two GDS files, or one with --self-test")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR (default 4)")
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um (default 500)")
    parser.add_argument("--flat", action="store_true", help="compare the flattened top cells even where both "
                        "files hold the same cells and instances")
    parser.add_argument("--self-test", action="store_true", help="check that the comparison finds a removed box")
    options = parser.parse_args(arguments)
    if options.self_test:
        if len(options.files) != 1:
            parser.error("--self-test takes one file")
        return 0 if run_self_test(options.files[0], options.threads, options.tile) else 1
    if len(options.files) != 2:
        parser.error("give two files")
    diff = differing(compare(options.files[0], options.files[1], options.threads, options.tile, flat=options.flat))
    if diff:
        print("FAIL: %d layers differ: %s" % (len(diff), " ".join("%d/%d" % key for key in diff)))
        return 1
    print("PASS: no layer differs")
    return 0


if "a" in globals():  # run by klayout -zz with -rd
    arguments = [globals()["a"]] if "self_test" in globals() else [globals()["a"], globals()["b"]]
    if "threads" in globals():
        arguments += ["--threads", str(globals()["threads"])]
    if "self_test" in globals():
        arguments.append("--self-test")
    sys.exit(main(arguments))
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
