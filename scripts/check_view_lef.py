#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
import tempfile
from pathlib import Path

ROUTING = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M7"
EDGE = 0.001  # um; a pin shape within this of an edge lies on it
SLACK_AREA = 1e-4  # um2; rounding of the coordinates


class LefError(Exception):
    pass


def read_tech_pitches(path):
    pitches = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["PITCH"]:
            values = [float(w) for w in words[1:] if re.fullmatch(r"[\d.]+", w)]
            if not values:
                raise LefError(f"{path}: pitch of {layer} not parsed: {line.strip()}")
            pitches[layer] = max(values)
    missing = [layer for layer in ROUTING if layer not in pitches]
    if missing:
        raise LefError(f"{path}: no pitch for {missing}")
    return pitches


def read_block(path, name):
    """Size, pins (direction, use, shapes by layer) and obstructions by layer of one macro."""
    block = None
    pins = {}
    obstructions = {}
    pin = section = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "MACRO":
            section = "macro" if words[1] == name else "other"
            if section == "macro":
                block = {"size": None}
            continue
        if section != "macro":
            continue
        if head == "SIZE":
            block["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": {}}
        elif head == "OBS":
            pin, layer = "__obs__", None
        elif head == "DIRECTION" and pin and pin != "__obs__":
            pins[pin]["direction"] = words[1]
        elif head == "USE" and pin and pin != "__obs__":
            pins[pin]["use"] = words[1]
        elif head == "LAYER" and pin:
            layer = words[1]
        elif head == "RECT" and pin:
            values = [w for w in words[1:] if w != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise LefError(f"{path}:{number}: rectangle not parsed: {line.strip()}")
            rect = tuple(float(v) for v in values)
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            target = obstructions if pin == "__obs__" else pins[pin]["shapes"]
            target.setdefault(layer, []).append(rect)
        elif head in ("POLYGON", "PATH", "VIA"):
            raise LefError(f"{path}:{number}: {head} shapes are not read by this check")
        elif head == "END" and len(words) > 1:
            if pin and words[1] == pin:
                pin, layer = None, None
            elif words[1] == name:
                break
        elif head == "END" and pin == "__obs__":
            pin, layer = None, None
    if block is None:
        raise LefError(f"{path}: no MACRO {name}")
    if block["size"] is None:
        raise LefError(f"{path}: MACRO {name} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {name} has no pins")
    block["pins"] = pins
    block["obstructions"] = obstructions
    return block


def union_area(rects, clip):
    """Area of the union of rectangles inside clip, by a sweep over x with a segment tree on y."""
    cx0, cy0, cx1, cy1 = clip
    boxes = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)
        if x1 > x0 and y1 > y0:
            boxes.append((x0, y0, x1, y1))
    if not boxes:
        return 0.0
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    count = [0] * (4 * len(ys))
    length = [0.0] * (4 * len(ys))

    def update(node, low, high, start, stop, step):
        if stop <= low or high <= start:
            return
        if start <= low and high <= stop:
            count[node] += step
        else:
            middle = (low + high) // 2
            update(2 * node, low, middle, start, stop, step)
            update(2 * node + 1, middle, high, start, stop, step)
        if count[node]:
            length[node] = ys[high] - ys[low]
        elif high - low == 1:
            length[node] = 0.0
        else:
            length[node] = length[2 * node] + length[2 * node + 1]

    events = []
    for x0, y0, x1, y1 in boxes:
        events.append((x0, 1, y0, y1))
        events.append((x1, -1, y0, y1))
    events.sort()
    area = 0.0
    last = events[0][0]
    top = len(ys) - 1
    for x, step, y0, y1 in events:
        area += length[1] * (x - last)
        last = x
        update(1, 0, top, bisect.bisect_left(ys, y0), bisect.bisect_left(ys, y1), step)
    return area


def expected_sides(pins, width, height):
    """Port patterns of each edge, from the pin file that the floorplan script writes for the pin placer."""
    sides = {}
    regions = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
    for number, line in enumerate(Path(pins).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        region = re.fullmatch(r"set_io_pin_constraint -pin_names \[get_ports \{([^}]*)\}\] -region (\w+):\S+", line.strip())
        single = re.fullmatch(r"place_pin -pin_name \{?([^}\s]+)\}? .*-location \{([-\d.]+) ([-\d.]+)\}.*", line.strip())
        if region and region.group(2) in regions:
            sides.setdefault(regions[region.group(2)], []).extend(region.group(1).split())
        elif single:
            x, y = float(single.group(2)), float(single.group(3))
            gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
            # A placed pin is named exactly, so its bus brackets must not act as a glob class.
            literal = re.sub(r"([][*?])", r"[\1]", single.group(1))
            sides.setdefault(min(gaps, key=gaps.get), []).append(literal)
        else:
            raise LefError(f"{pins}:{number}: pin constraint not parsed: {line.strip()}")
    if not sides:
        raise LefError(f"{pins}: no pin constraints")
    return sides


def netlist_ports(path, top):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise LefError(f"{path}: no module {top}")
    bits = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    if not bits:
        raise LefError(f"{path}: no port declarations in {top}")
    return bits


def side_of(name, sides):
    base = name.split("[")[0]
    found = [side for side, patterns in sides.items()
             if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)]
    return found


def edges_touched(shapes, width, height):
    touched = set()
    for rects in shapes.values():
        for x0, y0, x1, y1 in rects:
            if x0 <= EDGE:
                touched.add("west")
            if x1 >= width - EDGE:
                touched.add("east")
            if y0 <= EDGE:
                touched.add("south")
            if y1 >= height - EDGE:
                touched.add("north")
    return touched


def grow(rect, distance):
    return (rect[0] - distance, rect[1] - distance, rect[2] + distance, rect[3] + distance)


def check(args):
    pitches = read_tech_pitches(args.tech_lef)
    block = read_block(args.lef, args.cell)
    width, height = block["size"]
    sides = expected_sides(args.pins, width, height)
    outline = (0.0, 0.0, width, height)
    failures = []
    figures = []
    figures.append(("outline", f"{width:.3f} x {height:.3f} um"))

    # SIGNAL PINS
    signal = {n: p for n, p in block["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in block["pins"].items() if p["use"] in ("POWER", "GROUND")}
    placed = {"west": 0, "east": 0}
    layers = set()
    for name, pin in sorted(signal.items()):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        layers.update(pin["shapes"])
        want = side_of(name, sides)
        if len(want) != 1:
            failures.append(f"pin {name} matches {len(want)} sides of the floorplan ({want})")
            continue
        touched = edges_touched(pin["shapes"], width, height)
        if touched != {want[0]}:
            failures.append(f"pin {name} lies on {sorted(touched) or 'no edge'}, the plan puts it on the {want[0]} edge")
            continue
        placed[want[0]] += 1
    figures.append(("signal pins", f"{len(signal)} ({placed['west']} west, {placed['east']} east, layers {' '.join(sorted(layers))})"))
    if args.netlist:
        ports = netlist_ports(args.netlist, args.cell)
        if ports != set(signal):
            failures.append(f"LEF and netlist ports differ: only in the LEF {sorted(set(signal) - ports)[:5]}, "
                            f"only in the netlist {sorted(ports - set(signal))[:5]}")
        figures.append(("netlist ports", str(len(ports))))

    # SUPPLY PINS
    uses = {p["use"] for p in supply.values()}
    if uses != {"POWER", "GROUND"}:
        failures.append(f"supply pins have uses {sorted(uses)}, not POWER and GROUND")
    for name, pin in sorted(supply.items()):
        off = sorted(set(pin["shapes"]) - {SUPPLY_LAYER})
        count = len(pin["shapes"].get(SUPPLY_LAYER, []))
        xs = sorted({round((r[0] + r[2]) / 2, 3) for r in pin["shapes"].get(SUPPLY_LAYER, [])})
        pitch = min((b - a for a, b in zip(xs, xs[1:])), default=0.0)
        figures.append((f"supply {name}", f"{count} shapes on {SUPPLY_LAYER}, pitch {pitch:.2f} um, other layers {off or 'none'}"))
        if off or not count:
            failures.append(f"supply pin {name} has shapes on {off or 'no layer'}, not only {SUPPLY_LAYER}")

    # OBSTRUCTIONS
    # Every routing layer up to M7 is closed except the pins and one track pitch around each, which
    # the parent needs to reach a pin without a spacing fault against the obstruction.
    outline_area = width * height
    for layer in ROUTING:
        obstructions = block["obstructions"].get(layer, [])
        pins = [r for p in block["pins"].values() for r in p["shapes"].get(layer, [])]
        windows = [grow(r, pitches[layer]) for r in pins]
        open_area = outline_area - union_area(obstructions + windows, outline)
        pin_area = union_area(pins, outline)
        blocked = pin_area + union_area(obstructions, outline) - union_area(obstructions + pins, outline)
        figures.append((f"open {layer}", f"{open_area:.3f} um2 ({100 * open_area / outline_area:.2f}%), "
                                         f"{len(obstructions)} obstructions, pins blocked {blocked:.4f} um2"))
        if open_area > SLACK_AREA:
            failures.append(f"{layer}: {open_area:.3f} um2 of the outline is open to the parent's routing")
        if blocked > SLACK_AREA:
            failures.append(f"{layer}: obstructions cover {blocked:.4f} um2 of pin shapes")
    return failures, figures


def report(failures, figures, label="LEF"):
    for name, value in figures:
        print(f"FIGURE {name}: {value}")
    for failure in failures:
        print(f"MISS {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {label}")


def self_test(args):
    """A copy with one west pin moved to the north edge and a copy with the VDD pin on M6 must fail on just that."""
    text = Path(args.lef).read_text()
    block = read_block(args.lef, args.cell)
    width, height = block["size"]
    west_pin = next(n for n, p in block["pins"].items()
                    if p["use"] == "SIGNAL" and edges_touched(p["shapes"], width, height) == {"west"})
    power_pin = next(n for n, p in block["pins"].items() if p["use"] == "POWER")

    def moved_north(match):
        body = match.group(0)
        def to_top(rect):
            x0, y0, x1, y1 = (float(v) for v in rect.groups())
            return f"RECT  {x0 + 20:g} {height - (y1 - y0):g} {x1 + 20:g} {height:g}"
        return re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", to_top, body)

    pin_block = r"  PIN " + re.escape(west_pin) + r"\n.*?  END " + re.escape(west_pin) + r"\n"
    supply_block = r"  PIN " + re.escape(power_pin) + r"\n.*?  END " + re.escape(power_pin) + r"\n"
    cases = {
        f"pin {west_pin} on the north edge": (re.sub(pin_block, moved_north, text, count=1, flags=re.S), west_pin),
        f"supply pin {power_pin} on M6": (re.sub(supply_block, lambda m: m.group(0).replace(f"LAYER {SUPPLY_LAYER} ", "LAYER M6 "),
                                               text, count=1, flags=re.S), power_pin),
    }
    good, _ = check(args)
    missed = 0
    with tempfile.TemporaryDirectory(dir=args.work) as folder:
        for label, (bad, name) in cases.items():
            if bad == text:
                print(f"self-test: could not make the case '{label}'")
                missed += 1
                continue
            path = Path(folder) / "damaged.lef"
            path.write_text(bad)
            found, _ = check(argparse.Namespace(**{**vars(args), "lef": str(path)}))
            new = [f for f in found if f not in good]
            if any(re.search(r"\b" + re.escape(name) + r"\b", f) for f in new):
                print(f"self-test: '{label}' fails as it should: {new[0]}")
            else:
                print(f"self-test: '{label}' was not found")
                missed += 1
    print(f"{'FAIL' if missed else 'PASS'} LEF self-test")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the LEF abstract of the engine as a parent reads it.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pins", required=True, help="pin constraints that flow/floorplan.py wrote for the layout")
    parser.add_argument("--netlist", help="netlist of the views, whose ports the LEF must carry")
    parser.add_argument("--cell", required=True, help="macro of the LEF and module of the netlist")
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        failures, figures = check(args)
    except (LefError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"MISS {error}")
        print("FAIL LEF")
        return 1
    report(failures, figures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
