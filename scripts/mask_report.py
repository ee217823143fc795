#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import re
import resource
import shutil
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None


class MaskError(Exception):
    pass


# LAYER MAP
def read_layer_map(path):
    """Names of the GDS layers by (layer, datatype) from a KLayout layer properties file."""
    if not Path(path).is_file():
        raise MaskError(f"no layer map {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskError(f"layer map {path} not read: {error}")
    names = {}
    for entry in root.iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name") or ""
        numbers = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source or "")
        label = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*", name)
        if numbers and not name.strip():
            continue
        if not numbers or not label or numbers.groups() != label.groups()[:2]:
            raise MaskError(f"layer map {path}: entry not parsed (name {name!r}, source {source!r})")
        names[int(numbers.group(1)), int(numbers.group(2))] = label.group(3)
    if not names:
        raise MaskError(f"layer map {path} names no layer")
    return names


def resolve(asked, names):
    """Layers asked for by name or as layer/datatype."""
    by_name = {name: key for key, name in names.items()}
    keys = []
    for word in asked:
        numbers = re.fullmatch(r"(\d+)/(\d+)", word)
        if numbers:
            keys.append((int(numbers.group(1)), int(numbers.group(2))))
        elif word in by_name:
            keys.append(by_name[word])
        else:
            raise MaskError(f"layer {word!r} is not named by the layer map")
    return keys


# GDS
def read_gds(path):
    if db is None:
        raise MaskError("the klayout Python module is not installed in this Python")
    if not Path(path).is_file():
        raise MaskError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskError(f"GDS {path} not read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if not tops:
        raise MaskError(f"GDS {path} has no top cell")
    if len(tops) > 1:
        raise MaskError(f"GDS {path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:5])})")
    return layout, tops[0]


def flat_shapes(layout, top, key):
    """Polygons (boxes and paths as polygons) and texts of one layer, flattened from the top cell."""
    index = layout.find_layer(*key)
    region = db.Region()
    region.merged_semantics = False
    texts = collections.Counter()
    if index is None:
        return region, texts
    region.insert(top.begin_shapes_rec(index))
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[text.string, text.x, text.y, str(text.trans)] += 1
        iterator.next()
    return region, texts


# Both layouts are read once before the workers fork, which then share them.
LAYOUTS = {}


def compare_layer(key):
    (base, base_top), (new, new_top) = LAYOUTS["base"], LAYOUTS["new"]
    before, before_texts = flat_shapes(base, base_top, key)
    after, after_texts = flat_shapes(new, new_top, key)
    added, removed = after.not_in(before), before.not_in(after)
    area = base.dbu * base.dbu
    # The mask is the union of a layer's polygons: a new shape inside old metal, such as a via's
    # enclosure on a pin, changes the shape list but not the mask.
    drawn = before.merged() ^ after.merged()
    texts_added = sum((after_texts - before_texts).values())
    texts_removed = sum((before_texts - after_texts).values())
    return {
        "key": key,
        "base": before.count() + sum(before_texts.values()),
        "new": after.count() + sum(after_texts.values()),
        "added": added.count() + texts_added,
        "removed": removed.count() + texts_removed,
        "added_um2": added.area() * area,
        "removed_um2": removed.area() * area,
        "drawn_um2": drawn.area() * area,
        "drawn_polygons": drawn.count(),
        "texts_moved": texts_added + texts_removed,
        # not_in compares distinct shapes, so a repeated shape shows as a count that does not balance
        "balanced": before.count() - removed.count() == after.count() - added.count(),
    }


def layers_of(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes())}


def compare(base_path, new_path, map_path, asked=(), jobs=1):
    names = read_layer_map(map_path)
    keys = resolve(asked, names)
    LAYOUTS["base"] = read_gds(base_path)
    LAYOUTS["new"] = read_gds(new_path)
    base, new = LAYOUTS["base"][0], LAYOUTS["new"][0]
    if abs(base.dbu - new.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} um in {base_path}, {new.dbu} um in {new_path}")
    present = layers_of(base) | layers_of(new)
    for key in keys:
        if key not in present:
            raise MaskError(f"layer {names.get(key, '?')} ({key[0]}/{key[1]}) is in neither GDS")
    keys = sorted(keys or present)
    if jobs > 1 and len(keys) > 1:
        with multiprocessing.get_context("fork").Pool(min(jobs, len(keys))) as pool:
            results = pool.map(compare_layer, keys, chunksize=1)
    else:
        results = [compare_layer(key) for key in keys]
    LAYOUTS.clear()
    return names, results


# REPORT
def report(base_path, new_path, names, results, out):
    width = max([len(names.get(r["key"], "-")) for r in results] + [5])
    lines = [f"Base  {base_path}", f"New   {new_path}",
             "Shapes of each layer flattened from the top cell: polygons, boxes and paths compared as polygons,",
             "and texts; the areas are the sums of the added and removed polygons' own areas. The mask column is",
             "the area where the union of the layer's polygons differs (XOR of the merged layers); a layer is a",
             "mask to be cut where that area is not zero.", "",
             f"{'Layer':<{width}}  {'GDS':>7}  {'Base':>10}  {'New':>10}  {'Added':>9}  {'Removed':>9}  "
             f"{'Added um2':>10}  {'Removed um2':>11}  {'Mask um2':>9}  Status"]
    changed = []
    shuffled = []
    for result in results:
        key = result["key"]
        name = names.get(key, "-")
        moved = result["added"] or result["removed"]
        if result["drawn_um2"] > 0:
            status = "changed"
            changed.append(f"{name} ({key[0]}/{key[1]})")
        elif moved:
            status = "shapes changed, mask unchanged"
            shuffled.append(f"{name} ({key[0]}/{key[1]})")
        else:
            status = "unchanged"
        if not result["balanced"]:
            status += " (repeated shapes, counts are of distinct shapes)"
        lines.append(f"{name:<{width}}  {f'{key[0]}/{key[1]}':>7}  {result['base']:>10}  {result['new']:>10}  "
                     f"{result['added']:>9}  {result['removed']:>9}  {result['added_um2']:>10.3f}  "
                     f"{result['removed_um2']:>11.3f}  {result['drawn_um2']:>9.3f}  {status}")
    lines += ["", f"{len(changed)} of {len(results)} layers changed, {len(shuffled)} with other shapes but the same "
              f"mask, {len(results) - len(changed) - len(shuffled)} unchanged.",
              f"Masks to be cut: {', '.join(changed) if changed else 'none'}",
              f"Same mask, other shapes: {', '.join(shuffled) if shuffled else 'none'}"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).write_text(text)
    return changed


def usage(jobs):
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    text = f"peak resident memory {own:.0f} MB in the main process"
    if jobs > 1:
        text += f", {resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024:.0f} MB in the largest worker"
    return text


# SELF-TEST
def expect_failure(label, pattern, action):
    try:
        action()
    except MaskError as error:
        if re.search(pattern, str(error)):
            print(f"self-test: '{label}' fails as it should: {error}")
            return 0
        print(f"self-test: '{label}' fails for another reason: {error}")
        return 1
    print(f"self-test: '{label}' did not fail")
    return 1


def self_test(args):
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    names = read_layer_map(args.layer_map)
    failed = 0
    cases = 0

    # UNREADABLE INPUTS
    truncated = work / "truncated.gds"
    truncated.write_bytes(Path(args.base).read_bytes()[:Path(args.base).stat().st_size // 2])
    empty = work / "empty.gds"
    db.Layout().write(str(empty))
    bad_map = work / "truncated.lyp"
    bad_map.write_bytes(Path(args.layer_map).read_bytes()[:Path(args.layer_map).stat().st_size // 2])
    base_layers = layers_of(read_gds(args.base)[0])
    absent = [key for key in sorted(names) if key not in base_layers]
    if not absent:
        raise MaskError(f"self-test: {args.base} holds every layer of the map, none is left to ask for in vain")
    absent = absent[0]
    for label, pattern, action in [
        ("missing GDS", r"^no GDS ", lambda: compare(args.base, work / "missing.gds", args.layer_map)),
        ("truncated GDS", r" not read: ", lambda: compare(truncated, args.base, args.layer_map)),
        ("GDS without a top cell", r" has no top cell$", lambda: compare(args.base, empty, args.layer_map)),
        ("truncated layer map", r"^layer map .* not read", lambda: compare(args.base, args.base, bad_map)),
        ("layer unknown to the map", r"not named by the layer map",
         lambda: compare(args.base, args.base, args.layer_map, ["NO_SUCH_LAYER"])),
        (f"layer {names[absent]} asked for but in neither GDS", r"is in neither GDS",
         lambda: compare(args.base, args.base, args.layer_map, [names[absent]])),
    ]:
        cases += 1
        failed += expect_failure(label, pattern, action)

    # EQUAL COPIES
    copy = work / "copy.gds"
    shutil.copyfile(args.base, copy)
    _, results = compare(args.base, copy, args.layer_map, jobs=args.jobs)
    moved = [r for r in results if r["added"] or r["removed"]]
    cases += 1
    if results and not moved and len(results) == len(base_layers):
        print(f"self-test: 'equal copies' give 0 changes on all {len(results)} layers")
    else:
        print(f"self-test: 'equal copies' give {len(moved)} changed layers of {len(results)}")
        failed += 1

    # ONE SHAPE ADDED, ONE REMOVED
    # A box is added far outside the die on one layer and a top-cell shape of another is deleted.
    layout, top = read_gds(args.base)
    own = sorted((top.shapes(i).size(), (layout.get_info(i).layer, layout.get_info(i).datatype), i)
                 for i in layout.layer_indexes())
    _, cut_key, cut_index = own[-1]
    grown_key = next(key for key in sorted(base_layers) if key != cut_key and key in names)
    cut = next(iter(top.shapes(cut_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths)))
    top.shapes(cut_index).erase(cut)
    top.shapes(layout.layer(*grown_key)).insert(db.DBox(-20, -20, -19, -19))
    # A box drawn inside a box of a third layer changes that layer's shapes but not its mask.
    inner_key, inner_box = next((key, shape.box) for _, key, index in reversed(own)
                                if key not in (cut_key, grown_key) and key in names
                                for shape in top.shapes(index).each(db.Shapes.SBoxes)
                                if shape.box.width() > 4 and shape.box.height() > 4)
    top.shapes(layout.layer(*inner_key)).insert(inner_box.enlarged(-1, -1))
    edited = work / "edited.gds"
    layout.write(str(edited))
    del layout, top
    _, results = compare(args.base, edited, args.layer_map, jobs=args.jobs)
    moved = {r["key"]: (r["added"], r["removed"]) for r in results if r["added"] or r["removed"]}
    drawn = {r["key"]: round(r["drawn_um2"], 6) for r in results}
    cases += 1
    want = {grown_key: (1, 0), cut_key: (0, 1), inner_key: (1, 0)}
    label = (f"one box added on {names[grown_key]}, one shape removed from {names.get(cut_key, cut_key)}, "
             f"one box drawn inside another on {names[inner_key]}")
    if moved == want and drawn[grown_key] == 1.0 and drawn[inner_key] == 0:
        print(f"self-test: '{label}' gives exactly those three changes, a 1 um2 mask change on "
              f"{names[grown_key]} and none on {names[inner_key]}")
    else:
        print(f"self-test: '{label}' gives {moved} with mask changes {drawn.get(grown_key)} and "
              f"{drawn.get(inner_key)} um2, not {want} with 1 and 0")
        failed += 1

    for path in (truncated, copy, edited):
        path.unlink()
    print(f"{'FAIL' if failed else 'PASS'} mask report self-test ({cases - failed} of {cases} as expected)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="GDS shapes added and removed by layer against a base GDS.")
    parser.add_argument("--base", required=True, help="GDS of the release that masks exist for")
    parser.add_argument("--new", help="GDS of the new release")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties file of the kit")
    parser.add_argument("--layers", nargs="+", default=[], help="compare only these, by name or layer/datatype")
    parser.add_argument("--jobs", type=int, default=1, help="layers compared at once")
    parser.add_argument("--out", help="report file, besides standard output")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="mask-self-test", help="folder for the self-test's copies")
    args = parser.parse_args()
    start = time.time()
    try:
        if args.self_test:
            code = self_test(args)
        else:
            if not args.new:
                parser.error("--new is needed unless --self-test is given")
            names, results = compare(args.base, args.new, args.layer_map, args.layers, args.jobs)
            report(args.base, args.new, names, results, args.out)
            code = 0
    except MaskError as error:
        print(f"mask report: {error}", file=sys.stderr)
        return 1
    print(f"{time.time() - start:.1f} s, {usage(args.jobs)}")
    return code


if __name__ == "__main__":
    sys.exit(main())
