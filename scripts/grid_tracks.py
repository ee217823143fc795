#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import load_floorplan  # noqa: E402

FLOORPLAN = load_floorplan()

DIRECTION = {"M5": "X", "M6": "Y", "M7": "X"}  # coordinate that a layer's preferred tracks are laid along
SUPPLIES = ("VDD", "VSS")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        sys.exit(f"{path}: no ROW")
    site_height = read_site_height(text, rows)
    core = [min(int(r[0]) for r in rows), min(int(r[1]) for r in rows),
            max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows),
            max(int(r[1]) for r in rows) + site_height]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M):
        if layer in DIRECTION and axis == DIRECTION[layer]:
            tracks.setdefault(layer, set()).update(int(start) + i * int(step) for i in range(int(count)))
    block = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not block:
        sys.exit(f"{path}: no SPECIALNETS section")
    shapes = {layer: [] for layer in DIRECTION}
    found = set()
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", block.group(1), re.M | re.S):
        if net not in SUPPLIES:
            continue
        found.add(net)
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", body):
            if layer not in shapes:
                continue
            coords = [(a, b) for a, b in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)]
            # A via is a single point with a zero width, and its metal lies within the straps it joins.
            if len(coords) == 1 and width == "0":
                continue
            if len(coords) != 2 or "*" in coords[1][0] + coords[1][1]:
                sys.exit(f"{path}: {net} {layer}: a shape of {len(coords)} points or with '*' is not read")
            (x1, y1), (x2, y2) = [(int(a), int(b)) for a, b in coords]
            half = int(width) // 2
            if x1 == x2:
                shapes[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                shapes[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                sys.exit(f"{path}: {net} {layer}: a diagonal shape")
        for layer, x1, y1, x2, y2 in re.findall(
                r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            if layer in shapes:
                shapes[layer].append((int(x1), int(y1), int(x2), int(y2)))
    missing = set(SUPPLIES) - found
    if missing:
        sys.exit(f"{path}: no special net {', '.join(sorted(missing))}")
    return int(units.group(1)), core, tracks, shapes


def read_site_height(text, rows):
    steps = sorted({int(r[1]) for r in rows})
    gaps = {b - a for a, b in zip(steps, steps[1:])}
    if len(gaps) != 1:
        sys.exit("rows are not evenly spaced")
    return gaps.pop()


def union_length(intervals):
    """Length covered by a set of intervals (low, high)."""
    return FLOORPLAN.union_area([(low, 0, high, 1) for low, high in intervals])


def taken(core, tracks, shapes, layer, clearance):
    """Share of the layer's preferred tracks over the core that lies under a supply shape, the
    shape widened on each side by the clearance (database units)."""
    vertical = DIRECTION[layer] == "X"
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
    lines = sorted(t for t in tracks.get(layer, ()) if low <= t <= high)
    if not lines:
        sys.exit(f"no {layer} track over the core")
    spans = []
    for x1, y1, x2, y2 in shapes[layer]:
        across = (x1, x2) if vertical else (y1, y2)
        along = (max(y1, along_low), min(y2, along_high)) if vertical else (max(x1, along_low), min(x2, along_high))
        if along[0] < along[1]:
            spans.append((across[0] - clearance, across[1] + clearance, along))
    covered = 0
    for line in lines:
        covered += union_length([along for a, b, along in spans if a <= line <= b])
    return covered / (len(lines) * (along_high - along_low)), len(lines)


def read_clearances(path):
    """Half the minimum wire plus the minimum spacing of each layer, in microns: a track is taken
    where a signal wire on it would break the spacing to a supply shape."""
    with open(path) as handle:
        text = handle.read()
    clearances = {}
    for layer in DIRECTION:
        body = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
        width = body and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body.group(1), re.M)
        spacing = body and re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
        if not width or not spacing:
            sys.exit(f"{path}: no WIDTH or SPACING for {layer}")
        clearances[layer] = float(width.group(1)) / 2 + float(spacing.group(1))
    return clearances


def main():
    parser = argparse.ArgumentParser(
        description="Share of the M5, M6 and M7 routing tracks over the core that the supply grid takes, from a DEF.")
    parser.add_argument("defs", nargs="+", metavar="NAME=DEF")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    clearances = read_clearances(args.tech_lef)
    print("clearance " + ", ".join(f"{layer} {1000 * value:.0f} nm" for layer, value in clearances.items()))
    print(f"{'layout':24} {'layer':6} {'tracks':>7} {'taken':>7}")
    for item in args.defs:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give NAME=DEF")
        units, core, tracks, shapes = read_def(path)
        if not any(shapes.values()):
            sys.exit(f"{path}: no supply shape on M5 to M7")
        for layer in DIRECTION:
            share, count = taken(core, tracks, shapes, layer, round(clearances[layer] * units))
            print(f"{name:24} {layer:6} {count:7d} {100 * share:6.1f}%")


if __name__ == "__main__":
    main()
