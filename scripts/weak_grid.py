#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ("VDD", "VSS")
OVERLAP = 1000  # database units by which a thinned piece reaches back over the full-width one
STRIPE = re.compile(r"^(\s*)(NEW|\+ ROUTED) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)(\s*;)?\s*$")
PORT_BOX = re.compile(r"^(\s*)\+ LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")


def thin_specialnets(lines, cut, width):
    """The M7 stripes of both nets keep their width below cut and take the thin width above it."""
    out, thinned, net = [], 0, None
    for line in lines:
        head = re.match(r"^\s*- (\S+) ", line)
        if head:
            net = head[1]
        stripe = STRIPE.match(line)
        if net not in NETS or not stripe:
            out.append(line)
            continue
        indent, lead, full, x, y1, x2, y2, end = stripe.groups()
        if x != x2:
            sys.exit(f"{net}: an M7 stripe is not vertical: {line.strip()}")
        low, high = sorted((int(y1), int(y2)))
        end = end or ""
        if high <= cut:
            out.append(line)
            continue
        if low < cut:
            out.append(f"{indent}{lead} M7 {full} + SHAPE STRIPE ( {x} {low} ) ( {x} {cut} )\n")
            lead, low = "NEW", max(low, cut - OVERLAP)
        out.append(f"{indent}{lead} M7 {width} + SHAPE STRIPE ( {x} {low} ) ( {x} {high} ){end}\n")
        thinned += 1
    return out, thinned


def thin_pins(lines, cut, width):
    """The same for the M7 port shapes of both supply pins, which the drop analysis turns into wires."""
    out, thinned, net, boxes = [], 0, None, []
    for line in lines:
        head = re.match(r"^\s*- (\S+) \+ NET (\S+)", line)
        if head:
            net, boxes = head[2], []
        if net in NETS and PORT_BOX.match(line):
            boxes.append(len(out))
        out.append(line)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if net not in NETS or not placed or not boxes:
            continue
        if placed[3] != "N":
            sys.exit(f"pin {net} is placed {placed[3]}, and only N is read")
        y0 = int(placed[2])
        # Each box becomes its full-width part below the cut and its thin part above it.
        for position in reversed(boxes):
            indent, xa, ya, xb, yb = PORT_BOX.match(out[position]).groups()
            xa, xb = sorted((int(xa), int(xb)))
            ya, yb = sorted((int(ya), int(yb)))
            if y0 + yb <= cut:
                continue
            middle = (xa + xb) // 2
            pieces = []
            if y0 + ya < cut:
                pieces.append(f"{indent}+ LAYER M7 ( {xa} {ya} ) ( {xb} {cut - y0} )\n")
            pieces.append(f"{indent}+ LAYER M7 ( {middle - width // 2} {max(ya, cut - y0 - OVERLAP)} ) "
                          f"( {middle + width // 2} {yb} )\n")
            out[position:position + 1] = pieces
            thinned += 1
        boxes = []
    return out, thinned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--north-um", type=float, required=True,
                        help="the M7 supply straps and pins are thinned over this distance below the die's upper edge")
    parser.add_argument("--width-nm", type=int, required=True, help="width of the thinned M7 straps")
    args = parser.parse_args()
    lines = open(args.def_file).readlines()
    text = "".join(lines[:200])

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cut = die[3] - round(args.north_um * units)
    width = round(args.width_nm * units / 1000)
    if not die[1] < cut < die[3]:
        sys.exit(f"--north-um {args.north_um:g} does not lie within the die")
    if width <= 0 or width % 2:
        sys.exit(f"--width-nm {args.width_nm} must be a positive even number of database units")

    def section(name):
        start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
        if start is None or end is None:
            sys.exit(f"no {name} section in {args.def_file}")
        return start, end

    # The later section is rewritten first, so that the earlier one keeps its line numbers.
    first, second = sorted((section("PINS"), section("SPECIALNETS")))
    rewrite = {"PINS": thin_pins, "SPECIALNETS": thin_specialnets}
    counts = {}
    for start, end in (second, first):
        name = lines[start].split()[0]
        lines[start:end], counts[name] = rewrite[name](lines[start:end], cut, width)

    print(f"M7 supply straps thinned to {width / units * 1000:g} nm above y = {cut / units:.3f} um "
          f"({args.north_um:g} um below the upper edge): {counts['SPECIALNETS']} stripes, {counts['PINS']} pin shapes")
    if not counts["SPECIALNETS"] or not counts["PINS"]:
        sys.exit("no M7 supply stripe or pin shape reaches above the cut, so the grid was not weakened")
    with open(args.out, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
