#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

import strap_check

EDGE = 0.001  # um; a shape within this of the boundary lies on it
STEP = 0.0005  # um; rounding of the coordinates


def fail(message):
    sys.exit(f"pin table: {message}")


def read_ports(path, top):
    """Direction of every port bit of the top module, in declaration order."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:(?:wire|logic|reg|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
    found = declaration.findall(body)
    keywords = re.findall(r"\b(?:input|output|inout)\b", body)
    if len(found) != len(keywords):
        fail(f"{len(keywords)} port declarations in {path}, {len(found)} of them read")
    ports = {}
    for direction, msb, lsb, name in found:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"no ports in module {top} of {path}")
    return ports


def read_lef(path, cell):
    """Size of the macro and its pins with direction, use and shapes."""
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == cell
            continue
        if not in_macro:
            continue
        if words[0] == "END" and words[1:2] == [cell]:
            in_macro = False
        elif in_obs:
            if words == ["END"]:
                in_obs = False
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"{path}:{number}: shape of {pin} without a layer")
            values = [float(w) for w in words[1:] if w != ";" and not w.startswith("MASK")]
            xs, ys = values[0::2], values[1::2]
            pins[pin]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if size is None:
        fail(f"no macro {cell} with a size in {path}")
    return size, pins


def on_edge(shape, size):
    """Edge that the shape touches and its centre along that edge."""
    layer, x1, y1, x2, y2 = shape
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > EDGE:
        return None, None
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, round(along, 4)


def split_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(bits):
    """Consecutive bits on one edge and layer at one step, as (first, last, step)."""
    groups = []
    for bit in bits:
        if groups:
            first, last, step = groups[-1]
            same_place = (bit["edge"], bit["layer"]) == (first["edge"], first["layer"])
            if same_place and bit["index"] == last["index"] + 1:
                delta = round(bit["along"] - last["along"], 4)
                if step is None or abs(delta - step) < STEP:
                    groups[-1] = (first, bit, delta)
                    continue
        groups.append((bit, bit, None))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a hard block from its LEF view.")
    parser.add_argument("--lef", required=True, help="LEF view of the block")
    parser.add_argument("--ports", required=True, help="Verilog file whose top module declares the ports")
    parser.add_argument("--top", default="fde_engine", help="module of the ports")
    parser.add_argument("--cell", required=True, help="macro of the LEF view")
    parser.add_argument("--run", required=True, help="run that made the LEF view")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--reference-lef", help="LEF view of an earlier release whose supply straps must stay covered")
    parser.add_argument("--reference-cell", default="fde_engine", help="macro of the reference LEF view")
    parser.add_argument("--reference-name", default="the reference", help="name of the earlier release")
    args = parser.parse_args()

    ports = read_ports(args.ports, args.top)
    size, pins = read_lef(args.lef, args.cell)

    # PORTS AGAINST PINS
    problems = []
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"port {name} has no pin in the LEF")
        elif not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        elif (pin["direction"] or "").lower() != direction:
            problems.append(f"pin {name} is {pin['direction']} in the LEF, {direction} in {args.ports}")
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and name not in ports:
            problems.append(f"LEF pin {name} is no port of {args.top}")

    signals = []
    for name in ports:
        pin = pins.get(name)
        if not pin or not pin["shapes"]:
            continue
        places = {(shape[0],) + on_edge(shape, size) for shape in pin["shapes"]}
        if len(places) != 1:
            problems.append(f"pin {name} has {len(places)} shapes in different places")
            continue
        layer, edge, along = places.pop()
        if edge is None:
            problems.append(f"pin {name} is not on the boundary")
            continue
        _, x1, y1, x2, y2 = pin["shapes"][0]
        bus, index = split_bus(name)
        signals.append({"name": name, "bus": bus, "index": index, "direction": ports[name], "layer": layer,
                        "edge": edge, "along": along, "size": (round(x2 - x1, 4), round(y2 - y1, 4))})
    if problems:
        for problem in problems:
            print(f"pin table: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.lef}, no table written")

    # ROWS
    rows = []
    buses = {}
    for signal in signals:
        if signal["index"] is None:
            rows.append((signal["edge"], signal["along"], signal["name"], "", signal, signal, None))
        else:
            buses.setdefault(signal["bus"], []).append(signal)
    for bus, bits in buses.items():
        bits.sort(key=lambda bit: bit["index"])
        for first, last, step in runs(bits):
            label = f"{first['index']}" if first is last else f"{first['index']} to {last['index']}"
            top_along = max(first["along"], last["along"])
            rows.append((first["edge"], top_along, bus, label, first, last, step))
    edge_order = {"west": 0, "east": 1, "north": 2, "south": 3}
    rows.sort(key=lambda row: (edge_order[row[0]], -row[1]))

    header = ("Port", "Bits", "Dir", "Edge", "Layer", "First (um)", "Last (um)", "Pitch (um)")
    table = []
    for edge, _, name, bits, first, last, step in rows:
        single = first is last
        table.append((f"``{name}``", bits or "--", first["direction"], edge, first["layer"], f"{first['along']:.3f}",
                      "--" if single else f"{last['along']:.3f}", "--" if single else f"{abs(step):.3f}"))

    # SUPPLY
    supply = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in layers:
            shapes = merge_rectangles(sorted(s for s in pin["shapes"] if s[0] == layer))
            widths = {round(s[3] - s[1], 4) for s in shapes}
            heights = {round(s[4] - s[2], 4) for s in shapes}
            vertical = all(s[4] - s[2] > s[3] - s[1] for s in shapes)
            centres = sorted(round((s[1] + s[3]) / 2 if vertical else (s[2] + s[4]) / 2, 4) for s in shapes)
            pitches = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
            span = (min(s[2] for s in shapes), max(s[4] for s in shapes)) if vertical else \
                (min(s[1] for s in shapes), max(s[3] for s in shapes))
            supply.append((name, layer, len(shapes), "north-south" if vertical else "east-west",
                           "/".join(f"{w:.3f}" for w in sorted(widths if vertical else heights)),
                           f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                           "/".join(f"{p:.3f}" for p in sorted(pitches)) or "--",
                           f"{span[0]:.3f} to {span[1]:.3f}"))
    supply_header = ("Net", "Layer", "Straps", "Direction", "Width (um)", "First centre (um)", "Last centre (um)",
                     "Pitch (um)", "Extent (um)")

    # SUPPLY AGAINST AN EARLIER RELEASE
    kept = []
    if args.reference_lef:
        try:
            kept, misses = strap_check.run_supply(args.lef, args.cell, args.reference_lef, args.reference_cell)
        except strap_check.CannotRun as error:
            fail(f"supply comparison with {args.reference_name}: {error}")
        for line in strap_check.supply_lines(kept, misses, args.reference_name):
            print(f"pin table: {line}")
        if strap_check.supply_failed(kept):
            fail(f"the supply straps of {args.lef} do not cover those of {args.reference_name}, no table written")
    kept_header = ("Net", "Layer", f"Straps of {args.reference_name}", "On a strap of the net", "Missed",
                   "On the other net", "Smallest margin (um)")
    kept_rows = [(row["net"], strap_check.LAYER, row["compared"], row["covered"], row["missed"], row["crossing"],
                  f"{row['margin']:.3f}") for row in kept]

    # OUTPUT
    digest = hashlib.sha256(Path(args.lef).read_bytes()).hexdigest()[:12]
    if args.reference_lef:
        reference_digest = hashlib.sha256(Path(args.reference_lef).read_bytes()).hexdigest()[:12]
    sizes = {}
    for signal in signals:
        key = (signal["layer"],) + signal["size"]
        sizes[key] = sizes.get(key, 0) + 1
    size_text = ", ".join(f"{count} of {w:.3f} x {h:.3f} um on {layer}" for (layer, w, h), count in sorted(sizes.items()))
    command = (f"python3 scripts/pin_table.py --lef {args.lef} --ports {args.ports} --top {args.top} "
               f"--cell {args.cell} --run {args.run} --out doc/pins.rst")
    if args.reference_lef:
        command += (f" --reference-lef {args.reference_lef} --reference-cell {args.reference_cell} "
                    f"--reference-name '{args.reference_name}'")
    lines = [
        f".. Generated by scripts/pin_table.py from {args.lef} (run {args.run}); do not edit.",
        "",
        f"These tables are generated by ``scripts/pin_table.py`` from the LEF view ``{args.lef}``",
        f"of run {args.run} (sha256 {digest}...), checked against the ports of ``{args.ports}``"
        + (f" and against the supply pins of {args.reference_name} in ``{args.reference_lef}`` "
           f"(sha256 {reference_digest}...)" if args.reference_lef else "") + "::",
        "",
        f"    {command}",
        "",
        f"The macro ``{args.cell}`` is {size[0]:.3f} x {size[1]:.3f} um with {len(signals)} signal pins, each one rectangle",
        f"on the die edge ({size_text}). Positions are the centres of the pins along",
        "their edge, from the lower left corner of the macro in R0, and the first pin of a bus is its",
        "lowest bit.",
        "",
    ]
    lines += rst_table(header, table)
    lines += ["", "The supply pins are the block's straps:", ""]
    lines += rst_table(supply_header, supply)
    if kept:
        layer = strap_check.LAYER
        lines += ["", f"A parent built for {args.reference_name} keeps its vias at the crossings of that release's",
                  f"supply straps. The centre line of every {layer} strap of {args.reference_name}, from its",
                  "south end to its north end, lies on a strap of its own net here and on none of the other net.",
                  "The margin is the distance from that centre line to the nearer edge of the strap under it.", ""]
        lines += rst_table(kept_header, kept_rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin table: {len(signals)} signal pins in {len(table)} rows, {len(supply)} supply rows, written to {args.out}")


def merge_rectangles(shapes):
    """Rectangles of one layer joined where they abut or overlap along a common side, so that a
    strap drawn in pieces (a strap and its end caps) counts once."""
    shapes = list(shapes)
    merged = True
    while merged:
        merged = False
        for i, a in enumerate(shapes):
            for j in range(i + 1, len(shapes)):
                b = shapes[j]
                same_x = abs(a[1] - b[1]) < 1e-4 and abs(a[3] - b[3]) < 1e-4
                same_y = abs(a[2] - b[2]) < 1e-4 and abs(a[4] - b[4]) < 1e-4
                touch_y = a[2] <= b[4] + 1e-4 and b[2] <= a[4] + 1e-4
                touch_x = a[1] <= b[3] + 1e-4 and b[1] <= a[3] + 1e-4
                if (same_x and touch_y) or (same_y and touch_x):
                    shapes[i] = (a[0], min(a[1], b[1]), min(a[2], b[2]), max(a[3], b[3]), max(a[4], b[4]))
                    del shapes[j]
                    merged = True
                    break
            if merged:
                break
    return sorted(shapes)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    main()
