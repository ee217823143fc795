#!/usr/bin/env python3
"""Side-by-side table of clock tree reports written by scripts/tree_report.tcl."""
import argparse
import sys

FIELDS = [
    ("insertion_ps", "latest sink (ps)"),
    ("skew_ps", "skew, every sink (ps)"),
    ("register_insertion_ps", "latest register (ps)"),
    ("register_skew_ps", "skew, registers (ps)"),
    ("buffers", "tree buffers"),
    ("deepest_level", "deepest level"),
    ("hold_cells", "hold cells on clock nets"),
    ("half_perimeter_um", "net half-perimeters (um)"),
]


def read_report(path):
    values = {}
    gates = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[0].endswith("_clk"):
                continue
            clock, key = fields[0], fields[1]
            if key == "gate":
                gates.setdefault(clock, []).append(
                    (fields[3].replace("\\", ""), fields[2], float(fields[6]), float(fields[9])))
            elif key in ("latest", "earliest"):
                values[(clock, key)] = f"{fields[2].replace(chr(92), '')} {fields[3]}"
            else:
                values[(clock, key)] = fields[2]
    if not values:
        sys.exit(f"{path}: no tree figures found")
    return values, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="NAME=FILE")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fe_clk", "fec_clk"])
    parser.add_argument("--gates", action="store_true", help="list each clock gate's input arrival and latest sink")
    args = parser.parse_args()

    names = []
    reports = []
    for item in args.reports:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: expected NAME=FILE")
        names.append(name)
        reports.append(read_report(path))

    width = max(len(name) for name in names) + 2
    for clock in args.clocks:
        print(clock)
        print(f"  {'':28}" + "".join(f"{name:>{width}}" for name in names))
        for key, label in FIELDS:
            row = [values.get((clock, key)) for values, _ in reports]
            if any(value is None for value in row):
                sys.exit(f"{clock} {key}: missing in a report")
            print(f"  {label:28}" + "".join(f"{value:>{width}}" for value in row))
        for key in ("latest", "earliest"):
            for name, (values, _) in zip(names, reports):
                print(f"  {key} sink, {name}: {values[(clock, key)]} ps")
        if args.gates:
            for name, (_, gates) in zip(names, reports):
                print(f"  clock gates, {name} (gate, master, input arrival, latest sink behind it)")
                for gate, master, arrival, latest in sorted(gates.get(clock, []), key=lambda item: item[3]):
                    print(f"    {gate:76} {master:20} {arrival:8.2f} {latest:8.2f}")
        print()


if __name__ == "__main__":
    main()
