#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

LAYER = "M7"
GDS_LAYER = (70, 0)  # M7 drawing in the kit's layer map
TOLERANCE = 0.0005  # um, half the DEF grid
SHOWN = 10  # misses printed of each kind

Rect = collections.namedtuple("Rect", "net x1 y1 x2 y2")


class CannotRun(Exception):
    pass


# READING
def read_lef(path, cell, layer):
    """Supply pins of a LEF macro as rectangles on one layer, its size, and the other layers that
    its supply pins use."""
    import pin_table
    try:
        size, pins = pin_table.read_lef(path, cell)
    except SystemExit as error:
        raise CannotRun(str(error))
    rects, others = [], set()
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape_layer, x1, y1, x2, y2 in pin["shapes"]:
            if shape_layer == layer:
                rects.append(Rect(name, x1, y1, x2, y2))
            else:
                others.add(shape_layer)
    return size, rects, others


def def_points(words, start, units):
    """Points of a DEF route from words[start], with '*' for a repeated coordinate, and the index
    after them. A third value in a point is its extension."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise CannotRun(f"a DEF point of {len(values)} values: {' '.join(words[index:end + 1])}")
        x = points[-1][0] if values[0] == "*" else float(values[0]) / units
        y = points[-1][1] if values[1] == "*" else float(values[1]) / units
        extension = float(values[2]) / units if len(values) == 3 else 0.0
        points.append((x, y, extension))
        index = end + 1
    return points, index


def def_wire(net, words, units, layer):
    """Rectangles of one special wire ('layer width [+ SHAPE ...] points [via]'), or none when it is
    on another layer or is a via."""
    if words[0] != layer:
        return []
    half = float(words[1]) / units / 2
    index = 2
    while index < len(words) and words[index] == "+":
        index += 3
    points, index = def_points(words, index, units)
    if index != len(words) or len(points) < 2:
        if len(points) == 1 and index == len(words) - 1:
            return []
        raise CannotRun(f"a special wire of {net} on {layer} that is no path: {' '.join(words)}")
    rects = []
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        if xa == xb:
            low, high = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
            rects.append(Rect(net, xa - half, low, xa + half, high))
        elif ya == yb:
            low, high = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
            rects.append(Rect(net, low, ya - half, high, ya + half))
        else:
            raise CannotRun(f"a diagonal special wire of {net}: {' '.join(words)}")
    return rects


def read_def(path, layer):
    """Special wires of the supply nets (USE POWER or GROUND) on one layer, and the die size."""
    units, size = None, None
    statements = []
    with open(path) as stream:
        section = False
        current = []
        for line in stream:
            words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?[\d.]+", word)]
                    if len(values) != 4 or values[0] != 0 or values[1] != 0:
                        raise CannotRun(f"{path}: a die area that is no rectangle from the origin: {line.strip()}")
                    size = (values[2], values[3])
                elif words[0] == "SPECIALNETS":
                    section = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            for word in words:
                if word == ";":
                    statements.append(current)
                    current = []
                else:
                    current.append(word)
        else:
            raise CannotRun(f"{path}: no complete SPECIALNETS section")
    if units is None or size is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA before SPECIALNETS")
    size = (size[0] / units, size[1] / units)

    rects = []
    for words in statements:
        if words[:1] != ["-"]:
            raise CannotRun(f"{path}: a special net statement that does not begin with '-': {' '.join(words[:6])}")
        net = words[1]
        use = None
        wires = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                use = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if words[index + 1] == "SHIELD" else 2
                wires.append([])
            elif word == "NEW":
                index += 1
                wires.append([])
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                if words[index + 2] == layer:
                    if words[index + 1] == "POLYGON":
                        raise CannotRun(f"{path}: a polygon of {net} on {layer}")
                    points, _ = def_points(words, index + 3, units)
                    (xa, ya, _), (xb, yb, _) = points[:2]
                    wires.append(("rect", Rect(net, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))))
                wires.append(None)
                index += 3
            elif word == "+" and wires and isinstance(wires[-1], list) and \
                    words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                wires[-1] += words[index:index + 3]
                index += 3
            elif word == "+":
                wires.append(None)
                index += 2
            elif wires and isinstance(wires[-1], list):
                wires[-1].append(word)
                index += 1
            else:
                index += 1
        if use not in ("POWER", "GROUND"):
            continue
        for wire in wires:
            if isinstance(wire, tuple):
                rects.append(wire[1])
            elif wire:
                rects.extend(def_wire(net, wire, units, layer))
    return size, rects


def read_view(path, cell, layer):
    """Size and supply rectangles of a LEF or DEF view."""
    if not Path(path).is_file():
        raise CannotRun(f"no file {path}")
    if str(path).endswith(".lef"):
        size, rects, others = read_lef(path, cell, layer)
        if others:
            raise CannotRun(f"{path}: supply pins on {', '.join(sorted(others))} as well as {layer}, not compared")
        return size, rects
    if str(path).endswith(".def"):
        return read_def(path, layer)
    raise CannotRun(f"{path} is neither a LEF nor a DEF file")


def joined(rects, along):
    """Rectangles of one net joined where they continue one another along y ("y") or x ("x")."""
    low, high, side = ("y1", "y2", ("x1", "x2")) if along == "y" else ("x1", "x2", ("y1", "y2"))
    merged = []
    for rect in sorted(rects, key=lambda r: (r.net, getattr(r, side[0]), getattr(r, side[1]), getattr(r, low))):
        last = merged[-1] if merged else None
        if last and last.net == rect.net and all(abs(getattr(last, k) - getattr(rect, k)) <= TOLERANCE for k in side) \
                and getattr(rect, low) <= getattr(last, high) + TOLERANCE:
            merged[-1] = last._replace(**{high: max(getattr(last, high), getattr(rect, high))})
        else:
            merged.append(rect)
    return merged


def straps(rects):
    """Rectangles of one net joined where they continue one another, so that a strap drawn in
    pieces (a strap and its end caps) counts once."""
    return joined(joined(rects, "y"), "x")


# SUPPLY AGAINST A REFERENCE
def centre_line(rect):
    """The long axis of a strap: (vertical, position across, start, end)."""
    if rect.y2 - rect.y1 >= rect.x2 - rect.x1:
        return True, (rect.x1 + rect.x2) / 2, rect.y1, rect.y2
    return False, (rect.y1 + rect.y2) / 2, rect.x1, rect.x2


def across(rect, vertical):
    return (rect.x1, rect.x2, rect.y1, rect.y2) if vertical else (rect.y1, rect.y2, rect.x1, rect.x2)


def compare_supply(reference, view):
    """Each reference strap's centre line against the view's straps: covered from end to end by
    straps of its own net, and on no strap of another net. Returns rows per net and the misses."""
    nets = sorted({rect.net for rect in reference})
    if not nets:
        raise CannotRun("the reference has no supply strap")
    rows, misses = [], []
    for net in nets:
        old = [rect for rect in reference if rect.net == net]
        covered, crossing, margin = 0, 0, None
        for rect in old:
            vertical, position, start, end = centre_line(rect)
            spans, others = [], []
            for new in view:
                low, high, first, last = across(new, vertical)
                on_line = low - TOLERANCE <= position <= high + TOLERANCE
                if on_line and first < end - TOLERANCE and last > start + TOLERANCE:
                    if new.net == net:
                        spans.append((max(first, start), min(last, end), min(position - low, high - position)))
                    else:
                        others.append(new)
            if others:
                crossing += 1
                misses += [f"{net} strap at {position:.3f} um ({start:.3f} to {end:.3f} um) lies on a {new.net} strap "
                           f"of the view ({new.x1:.3f}, {new.y1:.3f}; {new.x2:.3f}, {new.y2:.3f})" for new in others]
            reach = start
            for first, last, _ in sorted(spans):
                if first > reach + TOLERANCE:
                    break
                reach = max(reach, last)
            if reach >= end - TOLERANCE:
                covered += 1
                least = min(span[2] for span in spans)
                margin = least if margin is None else min(margin, least)
            else:
                gap = f"from {reach:.3f} um" if spans else "anywhere"
                misses.append(f"{net} strap at {position:.3f} um ({start:.3f} to {end:.3f} um) is not on a {net} "
                              f"strap of the view {gap}")
        rows.append({"net": net, "compared": len(old), "covered": covered, "missed": len(old) - covered,
                     "crossing": crossing, "margin": margin,
                     "view": sum(1 for rect in view if rect.net == net)})
    return rows, misses


def supply_failed(rows):
    return any(row["missed"] or row["crossing"] or not row["compared"] for row in rows)


def supply_lines(rows, misses, name):
    lines = []
    for row in rows:
        margin = "--" if row["margin"] is None else f"{row['margin']:.3f} um"
        lines.append(f"supply: {row['net']} {LAYER}: {row['compared']} straps of {name} compared, "
                     f"{row['covered']} on a {row['net']} strap of the view ({row['view']} straps, smallest margin "
                     f"{margin}), {row['missed']} missed, {row['crossing']} on another net")
    lines += [f"  {miss}" for miss in misses[:SHOWN]]
    if len(misses) > SHOWN:
        lines.append(f"  {len(misses) - SHOWN} more")
    return lines


def run_supply(view, cell, reference, reference_cell):
    _, old = read_view(reference, reference_cell, LAYER)
    _, new = read_view(view, cell, LAYER)
    return compare_supply(straps(old), straps(new))


# DAMAGED COPIES
LEF_RECT = re.compile(r"^(\s*RECT\s+(?:MASK\s+\d+\s+)?)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;.*)$")
DEF_STRIPE = re.compile(r"^(\s*)(NEW|\+ ROUTED)(\s+" + LAYER + r"\s+\d+\s+.*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)(\s*;)?\s*$", re.S)


def lef_rects(lines, cell, nets):
    """Line numbers and values of the RECT lines on LAYER of each supply pin of the macro."""
    found = collections.defaultdict(list)
    macro, pin, layer = False, None, None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] == cell
        elif macro and words[0] == "PIN":
            pin, layer = words[1], None
        elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif macro and pin in nets and words[0] == "LAYER":
            layer = words[1]
        elif macro and pin in nets and layer == LAYER and words[0] == "RECT":
            match = LEF_RECT.match(line)
            if not match:
                raise CannotRun(f"unread RECT line {number + 1}: {line.strip()}")
            found[pin].append((number, [float(value) for value in match.group(2, 3, 4, 5)]))
    return found


def lef_line(line, values):
    match = LEF_RECT.match(line)
    return match.group(1) + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + match.group(6) + "\n"


def damage_lef(path, cell, kind, move, out):
    """A copy of a LEF view with its supply straps damaged: all moved east, one strap given to the
    other net, or one strap cut in two."""
    lines = Path(path).read_text().splitlines(keepends=True)
    found = lef_rects(lines, cell, ("VDD", "VSS"))
    if not found.get("VDD") or not found.get("VSS"):
        raise CannotRun(f"{path}: no {LAYER} RECT of VDD and VSS in {cell}")
    if kind == "move":
        for rects in found.values():
            for number, (x1, y1, x2, y2) in rects:
                lines[number] = lef_line(lines[number], (x1 + move, y1, x2 + move, y2))
    else:
        number, (x1, y1, x2, y2) = chosen(found["VDD"])
        if kind == "swap":
            moved = lines[number]
            lines[number] = ""
            lines[found["VSS"][0][0]] += moved
        else:
            middle = (y1 + y2) / 2
            lines[number] = lef_line(lines[number], (x1, y1, x2, middle - 0.5)) + \
                lef_line(lines[number], (x1, middle + 0.5, x2, y2))
    Path(out).write_text("".join(lines))


def chosen(rects):
    """The longest strap, nearest the middle of the others across."""
    longest = max(y2 - y1 for _, (x1, y1, x2, y2) in rects)
    middle = sum((x1 + x2) / 2 for _, (x1, y1, x2, y2) in rects) / len(rects)
    return min((rect for rect in rects if rect[1][3] - rect[1][1] >= longest - TOLERANCE),
               key=lambda rect: abs((rect[1][0] + rect[1][2]) / 2 - middle))


def def_stripes(lines):
    """Line numbers and end points of the LAYER stripes of VDD and VSS in the special nets."""
    found = collections.defaultdict(list)
    section, net = False, None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SPECIALNETS":
            section = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif section and words[0] == "-":
            net = words[1]
        elif section and net in ("VDD", "VSS") and len(words) > 2 and LAYER in words[1:3]:
            match = DEF_STRIPE.match(line)
            if match:
                found[net].append((number, [int(value) for value in match.group(4, 5, 6, 7)]))
    return found


def def_line(line, values, first=False, last=False):
    match = DEF_STRIPE.match(line)
    head = "+ ROUTED" if first else "NEW"
    x1, y1, x2, y2 = values
    return f"{match.group(1)}{head}{match.group(3)}( {x1} {y1} ) ( {x2} {y2} ){' ;' if last else ''}\n"


def damage_def(path, kind, move, out):
    """A copy of a DEF with its supply stripes damaged as in damage_lef, or with one VDD stripe
    moved east; returns the VDD strap chosen."""
    lines = Path(path).read_text().splitlines(keepends=True)
    units = next((float(line.split()[3]) for line in lines[:200] if line.startswith("UNITS")), None)
    if units is None:
        raise CannotRun(f"{path}: no UNITS line")
    found = def_stripes(lines)
    if not found.get("VDD") or not found.get("VSS"):
        raise CannotRun(f"{path}: no {LAYER} stripe of VDD and VSS that can be edited")
    step = round(move * units)
    inner = [(number, values) for number, values in found["VDD"] if not DEF_STRIPE.match(lines[number]).group(8)
             and DEF_STRIPE.match(lines[number]).group(2) == "NEW" and values[0] == values[2]]
    if not inner:
        raise CannotRun(f"{path}: no vertical VDD stripe inside its net's statement")
    number, (x1, y1, x2, y2) = chosen(inner)
    width = int(re.match(r"\s+" + LAYER + r"\s+(\d+)", DEF_STRIPE.match(lines[number]).group(3)).group(1))
    choice = Rect("VDD", (x1 - width / 2) / units, min(y1, y2) / units, (x1 + width / 2) / units, max(y1, y2) / units)
    if kind == "move":
        for stripes in found.values():
            for each, (a, b, c, d) in stripes:
                old = DEF_STRIPE.match(lines[each])
                lines[each] = def_line(lines[each], (a + step, b, c + step, d), old.group(2) == "+ ROUTED",
                                       bool(old.group(8)))
    elif kind == "move-one":
        lines[number] = def_line(lines[number], (x1 + step, y1, x2 + step, y2))
    elif kind == "swap":
        target = next((each for each, _ in found["VSS"] if not DEF_STRIPE.match(lines[each]).group(8)), None)
        if target is None:
            raise CannotRun(f"{path}: no VSS stripe inside its net's statement")
        moved = lines[number]
        lines[number] = ""
        lines[target] += def_line(moved, (x1, y1, x2, y2))
    else:
        low, high = min(y1, y2), max(y1, y2)
        middle = (low + high) // 2
        gap = round(0.5 * units)
        lines[number] = def_line(lines[number], (x1, low, x2, middle - gap)) + \
            def_line(lines[number], (x1, middle + gap, x2, high))
    Path(out).write_text("".join(lines))
    return choice


def damage(path, cell, kind, move, out):
    if str(path).endswith(".lef"):
        damage_lef(path, cell, kind, move, out)
    else:
        damage_def(path, kind, move, out)


# SUPPLY SELF-TEST
SUPPLY_CASES = (
    ("move", 2.7, "every strap moved 2.7 um east, so that each net lies where the other was"),
    ("move", 1.0, "every strap moved 1.0 um east"),
    ("swap", 0.0, "one VDD strap given to VSS"),
    ("gap", 0.0, "one VDD strap cut by a 1 um gap at mid-height"),
)


def supply_self_test(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    _, old = read_view(args.reference, args.reference_cell, LAYER)
    old = straps(old)
    suffix = Path(args.view).suffix
    missed = 0
    for kind, move, label in SUPPLY_CASES:
        copy = work / f"supply-{kind}-{move:g}{suffix}"
        try:
            damage(args.view, args.cell, kind, move, copy)
            _, new = read_view(copy, args.cell, LAYER)
            rows, _ = compare_supply(old, straps(new))
        except CannotRun as error:
            print(f"supply self-test: could not make or read the case '{label}': {error}")
            missed += 1
            continue
        figures = ", ".join(f"{row['net']} {row['missed']} missed and {row['crossing']} on another net" for row in rows)
        if supply_failed(rows):
            print(f"supply self-test: '{label}' fails as it should ({figures})")
        else:
            print(f"supply self-test: '{label}' passes ({figures})")
            missed += 1
        copy.unlink()
    print(f"{'FAIL' if missed else 'PASS'} supply self-test: {len(SUPPLY_CASES) - missed} of {len(SUPPLY_CASES)} "
          f"damaged copies of {args.view} fail the comparison with {args.name}")
    return 1 if missed else 0


def supply(args):
    if args.self_test:
        return supply_self_test(args)
    rows, misses = run_supply(args.view, args.cell, args.reference, args.reference_cell)
    for line in supply_lines(rows, misses, args.name):
        print(line)
    if supply_failed(rows):
        print(f"FAIL supply: {args.view} against {args.name}")
        return 1
    print(f"PASS supply: every {LAYER} strap centre of {args.name} lies on a strap of its own net in {args.view}")
    return 0


# SEAMS
def read_layout(def_path, gds_path):
    """Die size and supply straps on LAYER from the DEF, the problems of the GDS against it (every
    LAYER shape of the GDS at the north or south die edge must be a strap of the DEF there), and
    the number of such shapes at each edge."""
    size, rects = read_def(def_path, LAYER)
    found = straps(rects)
    problems, shapes = [], {}
    if gds_path is None:
        return size, found, problems, shapes
    import klayout.db as db
    from stack_drc import TOP, die
    layout_db = db.Layout()
    layout_db.read(str(gds_path))
    try:
        box = die(layout_db)
    except Exception as error:
        raise CannotRun(str(error))
    if abs(box.width() - size[0]) > TOLERANCE or abs(box.height() - size[1]) > TOLERANCE:
        raise CannotRun(f"the GDS die {box.width():.3f} x {box.height():.3f} um is not the DEF's "
                        f"{size[0]:.3f} x {size[1]:.3f} um")
    index = layout_db.find_layer(*GDS_LAYER)
    if index is None:
        raise CannotRun(f"{gds_path} has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]} ({LAYER})")
    top = layout_db.cell(TOP)
    depth = 2 * TOLERANCE
    for edge, y in (("south", 0.0), ("north", size[1])):
        band = db.DBox(-1, y - depth, size[0] + 1, y + depth)
        region = db.Region(top.begin_shapes_rec_touching(index, band.to_itype(layout_db.dbu)))
        region = (region & db.Region(band.to_itype(layout_db.dbu))).merged()
        metal = sorted((polygon.bbox().to_dtype(layout_db.dbu).left, polygon.bbox().to_dtype(layout_db.dbu).right)
                       for polygon in region.each())
        drawn = sorted((rect.x1, rect.x2, rect.net) for rect in edge_straps(found, edge, size))
        shapes[edge] = len(metal)
        for x1, x2 in metal:
            if not any(abs(x1 - a) <= TOLERANCE and abs(x2 - b) <= TOLERANCE for a, b, _ in drawn):
                problems.append(f"{LAYER} of the GDS at the {edge} edge from x = {x1:.3f} to {x2:.3f} um is no "
                                "supply strap of the DEF")
        for a, b, net in drawn:
            if not any(abs(x1 - a) <= TOLERANCE and abs(x2 - b) <= TOLERANCE for x1, x2 in metal):
                problems.append(f"the {net} strap from x = {a:.3f} to {b:.3f} um reaches the {edge} edge in the DEF "
                                "but is not drawn so in the GDS")
    return size, found, problems, shapes


def edge_straps(found, edge, size):
    if edge == "south":
        return [rect for rect in found if rect.y1 <= TOLERANCE]
    return [rect for rect in found if rect.y2 >= size[1] - TOLERANCE]


def check_seams(engines, copies):
    """The straps of the copies as the lane stacks them: at every seam, every strap that reaches it
    from either side meets a strap of its own net on the other side over the full width of the
    narrower of the two, and touches no strap of another net."""
    import klayout.db as db
    from stack_drc import placements
    size = engines[0][0]
    if any(abs(each[0][0] - size[0]) > TOLERANCE or abs(each[0][1] - size[1]) > TOLERANCE for each in engines):
        raise CannotRun("the copies differ in size")
    frames = placements(size[1], copies, (0, 0))
    placed = []
    for index, frame in enumerate(frames):
        found = engines[index][1]
        placed.append([rect._replace(**dict(zip(("x1", "y1", "x2", "y2"), box_values(frame * db.DBox(
            rect.x1, rect.y1, rect.x2, rect.y2))))) for rect in found])
    seams, problems = [], []
    for index in range(copies - 1):
        below, above = (index, index + 1) if (frames[index] * db.DPoint(0, size[1] / 2)).y < \
            (frames[index + 1] * db.DPoint(0, size[1] / 2)).y else (index + 1, index)
        y = min((frames[below] * db.DBox(0, 0, size[0], size[1])).top,
                (frames[above] * db.DBox(0, 0, size[0], size[1])).bottom)
        lower = [rect for rect in placed[below] if abs(rect.y2 - y) <= TOLERANCE]
        upper = [rect for rect in placed[above] if abs(rect.y1 - y) <= TOLERANCE]
        counts = collections.Counter()
        for side, mine, theirs in (("below", lower, upper), ("above", upper, lower)):
            for rect in mine:
                counts[(rect.net, side)] += 1
                met, touched = False, []
                for other in theirs:
                    overlap = min(rect.x2, other.x2) - max(rect.x1, other.x1)
                    if other.net == rect.net:
                        narrower = min(rect.x2 - rect.x1, other.x2 - other.x1)
                        met = met or overlap >= narrower - TOLERANCE
                    elif overlap >= -TOLERANCE:
                        touched.append(other)
                mine_copy, their_copy = (below, above) if side == "below" else (above, below)
                if met:
                    counts[(rect.net, "met")] += 1
                else:
                    problems.append(f"seam at y = {y:.3f} um: the {rect.net} strap of copy {mine_copy} from x = "
                                    f"{rect.x1:.3f} to {rect.x2:.3f} um meets no {rect.net} strap of copy {their_copy} "
                                    "over its width")
                for other in touched:
                    if side == "below":
                        problems.append(f"seam at y = {y:.3f} um: the {rect.net} strap of copy {below} from x = "
                                        f"{rect.x1:.3f} to {rect.x2:.3f} um touches the {other.net} strap of copy "
                                        f"{above} from x = {other.x1:.3f} to {other.x2:.3f} um")
                    counts[(rect.net, "other")] += 1
        nets = sorted({rect.net for rect in lower + upper})
        for net in nets:
            if not counts[(net, "met")]:
                problems.append(f"seam at y = {y:.3f} um: no {net} strap meets one of its net")
        if not nets:
            problems.append(f"seam at y = {y:.3f} um: no {LAYER} supply strap reaches it from either side")
        seams.append((y, below, above, nets, counts))
    return frames, seams, problems


def plural(count, word):
    return word if count == 1 else word + "s"


def box_values(box):
    return box.left, box.bottom, box.right, box.top


def seams_report(frames, seams, size):
    lines = [f"seams: engine {size[0]:.3f} x {size[1]:.3f} um, {len(frames)} copies: " +
             ", ".join(f"{'MX' if frame.is_mirror() else 'R0'} from y = {index * size[1]:.3f} um"
                       for index, frame in enumerate(frames))]
    for y, below, above, nets, counts in seams:
        figures = "; ".join(f"{net} straps {counts[(net, 'below')]} from copy {below} and {counts[(net, 'above')]} "
                            f"from copy {above}, {counts[(net, 'met')]} of them meet a {net} strap across, "
                            f"{counts[(net, 'other')]} touch another net" for net in nets)
        lines.append(f"seam at y = {y:.3f} um: {figures or 'no strap'}")
    return lines


def run_seams(def_paths, gds_paths, copies):
    """Copy i is the layout def_paths[i] (and gds_paths[i]); equal paths are read once."""
    cache, engines, problems = {}, [], []
    for def_path, gds_path in zip(def_paths, gds_paths):
        key = (str(def_path), str(gds_path))
        if key not in cache:
            cache[key] = read_layout(def_path, gds_path)
            problems += [f"{Path(gds_path).name} against {Path(def_path).name}: {problem}" for problem in cache[key][2]]
        engines.append(cache[key])
    frames, seams, seam_problems = check_seams(engines, copies)
    return engines[0][0], frames, seams, problems, seam_problems, engines[0][3]


# SEAMS SELF-TEST
def damage_gds(path, strap, move, out, add=None):
    """A copy of the GDS with the LAYER shapes of one strap moved east, or with a shape added."""
    import klayout.db as db
    from stack_drc import TOP
    layout_db = db.Layout()
    layout_db.read(str(path))
    top = layout_db.cell(TOP)
    index = layout_db.find_layer(*GDS_LAYER)
    if add is not None:
        top.shapes(index).insert(db.DBox(*add))
    else:
        zone = db.DBox(strap.x1 - TOLERANCE, strap.y1 - TOLERANCE, strap.x2 + TOLERANCE, strap.y2 + TOLERANCE)
        shapes = [shape for shape in top.shapes(index).each_touching(zone) if shape.dbbox().inside(zone)]
        if not shapes:
            raise CannotRun(f"no {LAYER} shape of the strap at x = {strap.x1:.3f} um in the top cell of {path}")
        for shape in shapes:
            shape.transform(db.DTrans(db.DVector(move, 0)))
    layout_db.write(str(out))


def seams_self_test(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    middle = args.copies // 2
    size, found, problems, _ = read_layout(args.def_path, args.gds)
    if problems:
        print("seams self-test: the layout itself fails the GDS comparison, so no case can be judged")
        return 1
    north = sorted((rect.x1, rect.x2) for rect in edge_straps(found, "north", size))
    gaps = [(a[1], b[0]) for a, b in zip(north, north[1:]) if b[0] - a[1] > 1.0]
    cases = [("swap", "one VDD strap given to VSS in the middle copy", "seam"),
             ("move-one", f"one VDD strap moved {args.move:g} um east in the middle copy", "seam")]
    if args.gds:
        cases.append(("extra", "an M7 shape at the north edge of the middle copy that is in the GDS only", "gds"))
    missed = 0
    for kind, label, expected in cases:
        def_copy, gds_copy = args.def_path, args.gds
        try:
            if kind == "extra":
                if not gaps:
                    raise CannotRun("no gap of 1 um between straps at the north edge")
                left, right = max(gaps, key=lambda gap: gap[1] - gap[0])
                centre = (left + right) / 2
                gds_copy = work / "seams-extra.gds"
                damage_gds(args.gds, None, 0, gds_copy, add=(centre - 0.272, size[1] - 1.0, centre + 0.272, size[1]))
            else:
                def_copy = work / f"seams-{kind}.def"
                strap = damage_def(args.def_path, kind, args.move, def_copy)
                if kind == "move-one" and args.gds:
                    gds_copy = work / f"seams-{kind}.gds"
                    damage_gds(args.gds, strap, args.move, gds_copy)
            def_paths = [def_copy if index == middle else args.def_path for index in range(args.copies)]
            gds_paths = [gds_copy if index == middle else args.gds for index in range(args.copies)]
            _, _, _, gds_problems, seam_problems, _ = run_seams(def_paths, gds_paths, args.copies)
        except CannotRun as error:
            print(f"seams self-test: could not make or read the case '{label}': {error}")
            missed += 1
            continue
        wanted, unwanted = (seam_problems, gds_problems) if expected == "seam" else (gds_problems, seam_problems)
        if wanted and not unwanted:
            print(f"seams self-test: '{label}' fails as it should ({len(wanted)} {plural(len(wanted), 'problem')}, "
                  f"first: {wanted[0]})")
        else:
            print(f"seams self-test: '{label}' gives {len(seam_problems)} seam and {len(gds_problems)} GDS problems, "
                  f"where only {expected} problems were expected")
            for problem in (seam_problems + gds_problems)[:SHOWN]:
                print(f"  {problem}")
            missed += 1
        for copy in {def_copy, gds_copy} - {args.def_path, args.gds}:
            Path(copy).unlink()
    print(f"{'FAIL' if missed else 'PASS'} seams self-test: {len(cases) - missed} of {len(cases)} damaged middle "
          "copies fail as they should")
    return 1 if missed else 0


def seams(args):
    if args.self_test:
        return seams_self_test(args)
    size, frames, found, gds_problems, seam_problems, shapes = run_seams([args.def_path] * args.copies,
                                                                         [args.gds] * args.copies, args.copies)
    for line in seams_report(frames, found, size):
        print(line)
    if args.gds:
        print(f"GDS: {shapes['south']} {LAYER} shapes at the south die edge and {shapes['north']} at the north edge, "
              f"each to be a supply strap of the DEF")
    problems = gds_problems + seam_problems
    for problem in problems[:2 * SHOWN]:
        print(f"  {problem}")
    if len(problems) > 2 * SHOWN:
        print(f"  {len(problems) - 2 * SHOWN} more")
    if problems:
        print(f"FAIL seams: {len(seam_problems)} {plural(len(seam_problems), 'problem')} at the seams and "
              f"{len(gds_problems)} of the GDS against the DEF")
        return 1
    source = "the DEF, checked against the GDS at both die edges" if args.gds else "the DEF alone"
    print(f"PASS seams: the {LAYER} supply straps meet net for net at {len(found)} seams ({source})")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Supply straps of a view against a reference, and at the seams of a column.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("supply", help="every reference strap centre on a strap of its own net")
    compare.add_argument("--view", required=True, help="LEF or DEF whose straps are judged")
    compare.add_argument("--cell", help="macro of a LEF view")
    compare.add_argument("--reference", required=True, help="LEF or DEF of the reference")
    compare.add_argument("--reference-cell", help="macro of a LEF reference")
    compare.add_argument("--name", default="the reference", help="name of the reference in the report")
    compare.add_argument("--work", default=".", help="folder of the self-test's copies")
    compare.add_argument("--self-test", action="store_true")
    column = commands.add_parser("seams", help="straps meeting net for net where the lane stacks copies")
    column.add_argument("--def", dest="def_path", required=True)
    column.add_argument("--gds", help="GDS whose edge shapes must be the DEF's straps")
    column.add_argument("--copies", type=int, default=3)
    column.add_argument("--move", type=float, default=2.7, help="the self-test's move of one strap (um)")
    column.add_argument("--work", default=".", help="folder of the self-test's copies")
    column.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        return supply(args) if args.command == "supply" else seams(args)
    except CannotRun as error:
        print(f"FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
