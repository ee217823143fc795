#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROUTING = [f"M{level}" for level in range(1, 8)]


class AbstractError(Exception):
    pass


def read_pitches(path, layers):
    pitches = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer in layers and words[:1] == ["PITCH"]:
            values = [float(w) for w in words[1:] if re.fullmatch(r"[\d.]+", w)]
            if not values:
                raise AbstractError(f"{path}: pitch of {layer} not parsed: {line.strip()}")
            pitches[layer] = max(values)
    missing = [layer for layer in layers if layer not in pitches]
    if missing:
        raise AbstractError(f"{path}: no pitch for {missing}")
    return pitches


def to_units(value, dbu):
    return round(float(value) * dbu)


def macro_span(lines, name):
    start = next((i for i, l in enumerate(lines) if l.split()[:2] == ["MACRO", name]), None)
    if start is None:
        raise AbstractError(f"no MACRO {name}")
    end = next((i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", name]), None)
    if end is None:
        raise AbstractError(f"MACRO {name} has no END")
    return start, end


def read_macro(lines, start, end, dbu):
    """Outline, pin shapes by layer and the span of the OBS section, in database units."""
    size = None
    shapes = {}
    obs = None
    pin = layer = None
    for index in range(start + 1, end):
        words = lines[index].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "SIZE":
            size = (to_units(words[1], dbu), to_units(words[3], dbu))
        elif head == "PIN":
            pin, layer = words[1], None
        elif head == "OBS":
            obs = [index, None]
            pin = layer = None
        elif head == "END" and obs and obs[1] is None and pin is None and len(words) == 1:
            obs[1] = index
        elif head == "END" and pin and words[1:2] == [pin]:
            pin = layer = None
        elif head == "LAYER" and pin:
            layer = words[1]
        elif head == "RECT" and pin:
            values = [w for w in words[1:] if w != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise AbstractError(f"line {index + 1}: pin rectangle not parsed: {lines[index].strip()}")
            x0, y0, x1, y1 = (to_units(v, dbu) for v in values)
            shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif head in ("POLYGON", "PATH", "VIA") and pin:
            raise AbstractError(f"line {index + 1}: pin {head} shapes are not handled")
    if size is None:
        raise AbstractError("the macro has no SIZE")
    if obs and obs[1] is None:
        raise AbstractError("the OBS section has no END")
    return size, shapes, obs


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def outline_minus(width, height, holes):
    """Rectangles that cover the outline except the holes, by horizontal slabs joined upward."""
    holes = [(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height)) for x0, y0, x1, y1 in holes]
    holes = [h for h in holes if h[2] > h[0] and h[3] > h[1]]
    ys = sorted({0, height} | {h[1] for h in holes} | {h[3] for h in holes})
    rects = []
    open_rects = {}
    for low, high in zip(ys, ys[1:]):
        cut = merge((h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high)
        free = []
        cursor = 0
        for x0, x1 in cut:
            if x0 > cursor:
                free.append((cursor, x0))
            cursor = max(cursor, x1)
        if cursor < width:
            free.append((cursor, width))
        following = {}
        for span in free:
            if span in open_rects and open_rects[span][3] == low:
                x0, y0, x1, _ = open_rects.pop(span)
                following[span] = (x0, y0, x1, high)
            else:
                following[span] = (span[0], low, span[1], high)
        rects.extend(open_rects.values())
        open_rects = following
    rects.extend(open_rects.values())
    return sorted(rects, key=lambda r: (r[1], r[0]))


def obstruction_groups(lines, obs):
    """Layer groups of the written OBS section, each with its lines."""
    groups = []
    if obs is None:
        return groups
    for index in range(obs[0] + 1, obs[1]):
        words = lines[index].replace(";", " ; ").split()
        if words[:1] == ["LAYER"]:
            groups.append((words[1], [lines[index]]))
        elif groups:
            groups[-1][1].append(lines[index])
        elif words:
            raise AbstractError(f"line {index + 1}: OBS shape before any LAYER: {lines[index].strip()}")
    return groups


def number(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text or "0"


def close(args):
    lines = Path(args.lef).read_text().splitlines()
    dbu_line = next((l for l in lines if l.split()[:2] == ["DATABASE", "MICRONS"]), None)
    dbu = int(dbu_line.split()[2]) if dbu_line else 1000
    pitches = read_pitches(args.tech_lef, args.layers)
    start, end = macro_span(lines, args.cell)
    (width, height), shapes, obs = read_macro(lines, start, end, dbu)

    # OBSTRUCTIONS
    # Each closed layer is one cover of the outline with a window of one track pitch around every
    # pin shape, so the parent reaches the pins and no other shape of the layer.
    body = ["  OBS"]
    kept = [g for g in obstruction_groups(lines, obs) if g[0] not in args.layers]
    for _, group in kept:
        body.extend(group)
    counts = {}
    for layer in args.layers:
        clearance = round(pitches[layer] * dbu)
        holes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in shapes.get(layer, [])]
        rects = outline_minus(width, height, holes)
        counts[layer] = (len(shapes.get(layer, [])), len(rects))
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {' '.join(number(v, dbu) for v in rect)} ;" for rect in rects)
    body.append("  END")
    if obs is None:
        lines[end:end] = body
    else:
        lines[obs[0]:obs[1] + 1] = body
    Path(args.out or args.lef).write_text("\n".join(lines) + "\n")
    for layer, (pins, rects) in counts.items():
        print(f"{layer}: {pins} pin shapes cut out, {rects} obstruction rectangles")


def main():
    parser = argparse.ArgumentParser(description="Close the routing layers of a LEF abstract except at its pins.")
    parser.add_argument("--lef", required=True, help="abstract written by the place-and-route tool, edited in place")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell", required=True, help="macro of the abstract")
    parser.add_argument("--layers", nargs="+", default=ROUTING)
    parser.add_argument("--out", help="write here instead of in place")
    args = parser.parse_args()
    try:
        close(args)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"close_abstract: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
