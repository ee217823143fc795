import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TOP = "fde_engine"
STACK = "fde_stack"
DECK = "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"
BOUNDARY = 235  # die outline in the platform's layer map
DBU = 0.00025  # grid on which markers are compared


class CannotRun(Exception):
    pass


# STACK
def placements(pitch, copies, shift):
    """Copy 0 in R0 at the origin, every odd copy in MX, each one pitch above the last."""
    result = []
    for index in range(copies):
        if index % 2:
            trans = db.DCplxTrans(1, 0, True, 0, (index + 1) * pitch)
        else:
            trans = db.DCplxTrans(1, 0, False, 0, index * pitch)
        if index == copies // 2 and shift != (0, 0):
            trans = db.DCplxTrans(db.DVector(*shift)) * trans
        result.append(trans)
    return result


def die(layout):
    top = layout.cell(TOP)
    if top is None:
        raise CannotRun(f"the GDS has no cell {TOP}")
    boundary = layout.find_layer(BOUNDARY, 0)
    box = top.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
    if box.empty() or box.left != 0 or box.bottom != 0:
        raise CannotRun(f"{TOP} has no die boundary on layer {BOUNDARY} from the origin: {box}")
    if not top.dbbox().inside(box):
        raise CannotRun(f"shapes of {TOP} reach beyond its die {box}: {top.dbbox()}")
    return box


def build(gds, out, copies, shift, strip=None, apart=0.0):
    layout = db.Layout()
    layout.read(str(gds))
    box = die(layout)
    trans = placements(box.height(), copies, shift)
    if strip is None:
        stack = layout.create_cell(STACK)
        for each in trans:
            stack.insert(db.DCellInstArray(layout.cell(TOP).cell_index(), each))
        options = db.SaveLayoutOptions()
        options.select_cell(stack.cell_index())
        layout.write(str(out), options)
        return box, trans

    # Only the strips along the seams, flat. A shape that touches a strip is kept whole, so that
    # no cut edge reads as a fault near the seam.
    flat = db.Layout()
    flat.dbu = layout.dbu
    stack = flat.create_cell(STACK)
    top = layout.cell(TOP)
    for index, frame in enumerate(trans):
        place = (db.DCplxTrans(db.DVector(0, index * apart)) * frame).to_itrans(layout.dbu)
        for window in strips(box, index, copies, strip):
            zone = window.to_itype(layout.dbu)
            for layer in layout.layer_indexes():
                info = layout.get_info(layer)
                shapes = db.Region(top.begin_shapes_rec_touching(layer, zone))
                stack.shapes(flat.layer(info.layer, info.datatype)).insert(shapes.transformed(place))
    for layer in flat.layer_indexes():
        merged = db.Region(stack.shapes(layer))
        stack.shapes(layer).clear()
        stack.shapes(layer).insert(merged)
    flat.write(str(out))
    return box, trans


def strips(box, index, copies, depth):
    """The strips of one copy, in its own frame, that face another copy."""
    found = []
    if index > 0:
        found.append(db.DBox(box.left - 1, box.top - depth, box.right + 1, box.top) if index % 2
                     else db.DBox(box.left - 1, box.bottom, box.right + 1, box.bottom + depth))
    if index < copies - 1:
        found.append(db.DBox(box.left - 1, box.bottom, box.right + 1, box.bottom + depth) if index % 2
                     else db.DBox(box.left - 1, box.top - depth, box.right + 1, box.top))
    return found


# DECK
def deck_text(deck, threads):
    """The kit's deck as it stands, but for its thread count."""
    path = Path(os.path.expandvars(deck))
    try:
        text = ElementTree.parse(path).findtext("text")
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the deck {path}: {error}")
    text, found = re.subn(r"^threads\(\d+\)$", f"threads({threads})", text or "", flags=re.M)
    if found != 1:
        raise CannotRun(f"the deck {path} sets its thread count {found} times, not once")
    return path, text + '\nputs "DECK FINISHED"\n'


def run_deck(deck, threads, gds, report, log):
    path, text = deck_text(deck, threads)
    script = report.with_suffix(".drc")
    script.write_text(text)
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    print("deck:", path)
    print("command:", " ".join(command))
    start = time.time()
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        raise CannotRun(f"cannot start KLayout: {error}")
    wall = time.time() - start
    print(f"wall: {wall:.0f} s, exit {code}, log {log}")
    if code != 0 or "DECK FINISHED" not in Path(log).read_text():
        report.unlink(missing_ok=True)
        raise CannotRun(f"the deck did not finish on {gds} (exit {code}); see {log}")
    return wall


# REPORT
def read_report(path, top):
    """Every marker of the report, in the top cell's frame: {rule: [box in dbu]}, and the rules declared."""
    if not Path(path).is_file():
        raise CannotRun(f"no report {path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    if report.top_cell_name != top:
        raise CannotRun(f"{path} is a report on {report.top_cell_name!r}, not {top}")
    rules = {category.rdb_id(): rule_name(category.name()) for category in report.each_category()}
    if not rules:
        raise CannotRun(f"{path} declares no rule")

    # Markers of a cell, in the frame of each of its placements in the top cell.
    frames = {}

    def frames_of(cell):
        if cell.rdb_id() not in frames:
            if cell.name() == top and not cell.variant():
                frames[cell.rdb_id()] = [db.DCplxTrans()]
            else:
                found = []
                for reference in cell.each_reference():
                    for parent in frames_of(report.cell_by_id(reference.parent_cell_id)):
                        found.append(parent * reference.trans)
                if not found:
                    raise CannotRun(f"{path}: cell {cell.qname()} has markers but no path to {top}")
                frames[cell.rdb_id()] = found
        return frames[cell.rdb_id()]

    markers = collections.defaultdict(list)
    for item in report.each_item():
        rule = rules.get(item.category_id())
        if rule is None:
            raise CannotRun(f"{path}: a marker has no rule")
        boxes = [value_box(value, path) for value in item.each_value()]
        if not boxes:
            raise CannotRun(f"{path}: a marker of {rule} has no shape")
        box = db.DBox()
        for each in boxes:
            box += each
        for frame in frames_of(report.cell_by_id(item.cell_id())):
            markers[rule].append((frame * box).to_itype(DBU))
    return set(rules.values()), markers


def rule_name(name):
    """The deck leaves one rule blank and runs two others into their text."""
    name = name.strip().strip("'\"").strip()
    name = (name or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def value_box(value, path):
    for kind, read in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge"),
                       ("is_path", "path")):
        if getattr(value, kind)():
            return getattr(value, read)().bbox()
    raise CannotRun(f"{path}: a marker value that is no shape: {value}")



# COMPARE
def compare(reference, stack, gds, copies, shift, apart=None):
    """The markers of the stack that the reference does not explain. The reference is one engine, or
    the same stack with its copies pulled apart."""
    layout = db.Layout()
    layout.read(str(gds))
    box = die(layout)
    trans = placements(box.height(), copies, shift)
    reference_rules, reference_markers = read_report(reference, TOP if apart is None else STACK)
    stack_rules, stack_markers = read_report(stack, STACK)
    if reference_rules != stack_rules:
        raise CannotRun(f"the two reports declare different rules: {sorted(reference_rules ^ stack_rules)}")

    # Each marker of the reference, where its copy lies in the stack. A stack marker inside one
    # of those of its rule is the engine's own; any other is new.
    if apart is None:
        moves = [[frame.to_itrans(DBU) for frame in trans]]
    else:
        pitch = box.height() + apart
        unshifted = placements(box.height(), copies, (0, 0))
        moves = [[(frame * unshifted[index].inverted() * db.DCplxTrans(db.DVector(0, -index * apart))).to_itrans(DBU)]
                 for index, frame in enumerate(trans)]

    def copies_of(marker):
        if apart is None:
            return moves[0]
        index = min(max(int(marker.center().y * DBU // pitch), 0), copies - 1)
        return moves[index]

    new, table = {}, []
    for rule in sorted(reference_rules):
        expected = db.Region()
        for marker in reference_markers.get(rule, []):
            for move in copies_of(marker):
                expected.insert(db.ICplxTrans(move) * marker.enlarged(2, 2))
        expected.merge()
        found = db.Region()
        found.merged_semantics = False
        for marker in stack_markers.get(rule, []):
            found.insert(marker.enlarged(1, 1))
        extra = found.not_inside(expected)
        reference_count, stack_count = len(reference_markers.get(rule, [])), len(stack_markers.get(rule, []))
        if reference_count or stack_count:
            table.append((rule, reference_count, stack_count, extra.count()))
        if not extra.is_empty():
            new[rule] = [polygon.bbox() for polygon in extra.each()]
    return box, trans, table, new


def describe(rule, boxes, box, trans):
    """Where the new markers of one rule lie, from the nearest edge between two copies."""
    edges = collections.defaultdict(list)
    for index, frame in enumerate(trans):
        for edge, side in ((0, "south"), (box.height(), "north")):
            edges[round((frame * db.DPoint(0, edge)).y, 4)].append(f"{side} edge of copy {index}")
    seams = {y: " and ".join(names) for y, names in edges.items() if y not in (min(edges), max(edges))}
    layer = rule.split(".")[0]
    lines = []
    for marker in boxes:
        marker = marker.to_dtype(DBU).enlarged(-DBU, -DBU)
        where = "no seam"
        if seams:
            seam = min(seams, key=lambda y: abs(marker.center().y - y))
            where = f"{marker.center().y - seam:+.3f} um from the {seams[seam]} (y = {seam:.3f} um)"
        lines.append(f"  {rule} ({layer}) at ({marker.left:.3f}, {marker.bottom:.3f}; {marker.right:.3f}, "
                     f"{marker.top:.3f}) um, {where}")
    return lines


def report_compare(args):
    box, trans, table, new = compare(args.reference, args.stack, args.gds, args.copies, args.shift, args.apart)
    print(f"engine {box.width():.3f} x {box.height():.3f} um; {args.copies} copies at a pitch of "
          f"{box.height():.3f} um: " + ", ".join(f"{'MX' if frame.is_mirror() else 'R0'} from y = "
                                                f"{(frame * box).bottom:.3f} to {(frame * box).top:.3f} um"
                                                for frame in trans))
    if args.shift != (0, 0):
        print(f"middle copy moved by ({args.shift[0]:+.3f}, {args.shift[1]:+.3f}) um")
    reference = "single" if args.apart is None else "apart"
    print(f"{'rule':24s} {reference:>10s} {'stack':>10s} {'new':>8s}")
    for rule, reference_count, stack_count, extra in table:
        print(f"{rule:24s} {reference_count:10d} {stack_count:10d} {extra:8d}")
    print(f"markers: {reference} {sum(row[1] for row in table)}, stack {sum(row[2] for row in table)}, "
          f"new in the stack {sum(row[3] for row in table)} in {len(new)} rules")
    for rule in sorted(new):
        lines = describe(rule, new[rule], box, trans)
        for line in lines[:args.show]:
            print(line)
        if len(lines) > args.show:
            print(f"  {rule}: {len(lines) - args.show} more")
    return new


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stack = commands.add_parser("stack")
    stack.add_argument("--gds", required=True)
    stack.add_argument("--out", required=True)
    stack.add_argument("--strip", type=float)
    stack.add_argument("--apart", type=float, default=0.0)
    deck = commands.add_parser("deck")
    deck.add_argument("--gds", required=True)
    deck.add_argument("--report", required=True)
    deck.add_argument("--deck", default=DECK)
    deck.add_argument("--threads", type=int, default=1)
    check = commands.add_parser("compare")
    check.add_argument("--gds", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--apart", type=float)
    check.add_argument("--stack", required=True)
    check.add_argument("--show", type=int, default=20)
    check.add_argument("--self-test", action="store_true")
    for each in (stack, check):
        each.add_argument("--copies", type=int, default=3)
        each.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("DX", "DY"))
    args = parser.parse_args()
    if hasattr(args, "shift"):
        args.shift = tuple(args.shift)

    try:
        if args.command == "stack":
            box, trans = build(args.gds, args.out, args.copies, args.shift, args.strip, args.apart)
            print(f"{args.out}: {args.copies} copies of {TOP} ({box.width():.3f} x {box.height():.3f} um), "
                  + ", ".join(str(frame) for frame in trans))
            return 0
        if args.command == "deck":
            run_deck(args.deck, args.threads, Path(args.gds).resolve(), Path(args.report).resolve(),
                     Path(args.report).with_suffix(".log").resolve())
            return 0
        new = report_compare(args)
    except CannotRun as error:
        print(f"FAIL abutment: {error}")
        return 1

    if args.self_test:
        if new:
            print(f"PASS abutment self-test: the moved copy gives {sum(map(len, new.values()))} new markers")
            return 0
        print("FAIL abutment self-test: the moved copy gives no new marker")
        return 1
    if new:
        print(f"FAIL abutment: {sum(map(len, new.values()))} markers in {len(new)} rules that the reference "
              "does not have")
        return 1
    print("PASS abutment: the stack has no marker that the reference does not have")
    return 0


if __name__ == "__main__":
    sys.exit(main())
