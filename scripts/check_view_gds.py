#!/usr/bin/env python3
import argparse
import shutil
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

TILE_UM = 25.0
SHOWN = 5  # differences printed of each kind
MOVE_UM = 1.0  # the self-test's move of one shape


class GdsError(Exception):
    pass


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def structure(reference, view):
    """Differences of cells, instances, shapes, texts and properties, cell by cell and layer by layer:
    their count and the first few."""
    found = []
    count = 0
    place = {"cell": "", "layer": ""}
    diff = db.LayoutDiff()

    def note(text):
        nonlocal count
        count += 1
        if len(found) < SHOWN:
            found.append(f"{place['cell']}{place['layer']}{text}")

    def begin_cell(cell_a, cell_b):
        place["cell"] = f"cell {cell_a.name if cell_a else cell_b.name}: "
        place["layer"] = ""

    def begin_layer(info, index_a, index_b):
        place["layer"] = f"layer {info.layer}/{info.datatype}: "

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    diff.on_dbu_differs(lambda a, b: note(f"database unit {a} in the signed-off GDS, {b} in the view"))
    diff.on_layer_in_a_only(lambda info: note(f"layer {info} only in the signed-off GDS"))
    diff.on_layer_in_b_only(lambda info: note(f"layer {info} only in the view"))
    diff.on_cell_in_a_only(lambda cell: note(f"cell {cell.name} only in the signed-off GDS"))
    diff.on_cell_in_b_only(lambda cell: note(f"cell {cell.name} only in the view"))
    diff.on_cell_name_differs(lambda a, b: note(f"cell {a.name} is named {b.name} in the view"))
    diff.on_bbox_differs(lambda a, b: note(f"extent {a} in the signed-off GDS, {b} in the view"))
    diff.on_instance_in_a_only(lambda instance, properties: note(f"instance {instance} only in the signed-off GDS"))
    diff.on_instance_in_b_only(lambda instance, properties: note(f"instance {instance} only in the view"))

    def shape_only(kind, side):
        return lambda shape, properties: note(f"{kind} {shape} only in {side}")

    for kind in ("polygon", "box", "path", "text", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(shape_only(kind, "the signed-off GDS"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_only(kind, "the view"))
    # Without Verbose the comparison names no shape, only a cell's extent.
    equal = diff.compare(reference, view, db.LayoutDiff.Verbose)
    if not equal and not found:
        found.append("the layouts differ in what the comparison does not itemize")
    return max(count, len(found)), found


def xor(reference, view, threads):
    """Flat XOR of the two top cells on every layer that either has: polygons and area by layer."""
    keys_a = layer_keys(reference)
    keys_b = layer_keys(view)
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = reference.dbu
    results = {}
    for number, key in enumerate(sorted(set(keys_a) | set(keys_b))):
        for name, layout, keys in (("a", reference, keys_a), ("b", view, keys_b)):
            if key in keys:
                processor.input(f"{name}{number}", layout, layout.top_cell().cell_index(), keys[key])
            else:
                processor.input(f"{name}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("XOR of the view against the signed-off GDS")
    return results


def check(args, gds):
    started = time.time()
    reference = read(args.reference)
    view = read(gds)
    misses = []

    # TOP CELLS
    reference_tops = [cell.name for cell in reference.top_cells()]
    view_tops = [cell.name for cell in view.top_cells()]
    print(f"FIGURE top cell: {reference_tops} in {args.reference}, {view_tops} in {gds}")
    if len(reference_tops) != 1:
        raise GdsError(f"{args.reference}: {len(reference_tops)} top cells, not one")
    if view_tops != [args.cell]:
        misses.append(f"name: the view's top cells are {view_tops}, not {args.cell} alone")
    if len(view_tops) != 1:
        return misses + [f"structure: {len(view_tops)} top cells in the view, none compared"]

    # STRUCTURE
    # The view's top takes the signed-off name in memory, so that every cell is paired by name.
    if view.top_cell().name != reference_tops[0]:
        if view.cell(reference_tops[0]) is not None:
            misses.append(f"structure: the view has a cell {reference_tops[0]} beside its top")
        view.top_cell().name = reference_tops[0]
    count, found = structure(reference, view)
    print(f"FIGURE cells: {reference.cells()} signed-off, {view.cells()} in the view; structural differences {count}")
    misses += [f"structure: {text}" for text in found]
    if count > len(found):
        misses.append(f"structure: ... {count - len(found)} more")

    # XOR
    results = xor(reference, view, args.threads)
    differing = {key: region for key, region in results.items() if not region.is_empty()}
    print(f"FIGURE XOR: {len(results)} layers, {len(differing)} with differences "
          f"({time.time() - started:.0f} s with the reading, {args.threads} threads)")
    for (layer, datatype), region in sorted(differing.items()):
        box = region.bbox()
        misses.append(f"xor: layer {layer}/{datatype}: {region.count()} polygons, "
                      f"{region.area() * reference.dbu ** 2:.4f} um2, within {box.to_dtype(reference.dbu)}")
    return misses


def report(misses, label):
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{'FAIL' if misses else 'PASS'} {label}")


def move_shape(layout):
    """Moves the westmost shape of the top cell on its busiest layer 1 um west, partly off the die,
    where no other shape can hide it. Returns a description."""
    top = layout.top_cell()
    index = max(layout.layer_indexes(), key=lambda i: top.shapes(i).size())
    shape = min((s for s in top.shapes(index).each() if not s.is_text()), key=lambda s: s.bbox().left)
    before = str(shape)
    shape.transform(db.Trans(-round(MOVE_UM / layout.dbu), 0))
    info = layout.get_info(index)
    return f"{before} on layer {info.layer}/{info.datatype}"


def remove_text(layout):
    top = layout.top_cell()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = str(shape)
                info = layout.get_info(index)
                top.shapes(index).erase(shape)
                return f"{text} on layer {info.layer}/{info.datatype}"
    raise GdsError("no text in the top cell")


def self_test(args):
    """Damaged copies of the view must fail, each for its own reason: one shape of the top moved 1 um,
    one label of the top removed (which no XOR sees), and the signed-off GDS itself, which keeps
    the layout's name."""
    work = Path(tempfile.mkdtemp(prefix="gds-self-test.", dir=args.work))
    missed = 0
    try:
        cases = []
        layout = read(args.gds)
        moved = move_shape(layout)
        layout.write(str(work / "moved.gds"))
        cases.append((f"one shape moved {MOVE_UM:g} um: {moved}", work / "moved.gds", ("xor", "structure")))
        layout = read(args.gds)
        removed = remove_text(layout)
        layout.write(str(work / "label.gds"))
        cases.append((f"one label removed: {removed}", work / "label.gds", ("structure",)))
        cases.append(("the signed-off GDS under its own name", Path(args.reference), ("name",)))
        del layout
        for label, path, expected in cases:
            misses = check(args, path)
            for kind in expected:
                hit = [miss for miss in misses if miss.startswith(f"{kind}: ")]
                if hit:
                    print(f"self-test: '{label}' fails as it should: {hit[0]}")
                else:
                    print(f"self-test: '{label}' was not found by the {kind} check")
                    missed += 1
    finally:
        shutil.rmtree(work, ignore_errors=True)
    total = sum(len(expected) for _, _, expected in cases)
    print(f"{'FAIL' if missed else 'PASS'} GDS self-test: {total - missed} of {total} damages found")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the GDS view with the signed-off GDS but for the top's name.")
    parser.add_argument("--gds", required=True, help="GDS view")
    parser.add_argument("--cell", required=True, help="name of the view's top cell")
    parser.add_argument("--reference", required=True, help="signed-off GDS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        misses = check(args, args.gds)
    except (GdsError, OSError, RuntimeError, ValueError) as error:
        print(f"MISS {error}")
        print("FAIL GDS")
        return 1
    report(misses, "GDS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
