#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BOUNDS_PS = [100, 50, 25, 0, -25, -50, -100]
MACROS = ("fakeram7_", "fakeregfile_")
MULTIPLIER = re.compile(r"\.(u_cmul|u_tap_mul|u_\w*mul\w*)\.")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read(path):
    with open(path) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "endpoint", "end_master"]:
            sys.exit(f"{path}: not a table of setup endpoints")
        rows = []
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            row["slack_ps"] = float(row["slack_ps"])
            row["stages"] = int(row["stages"])
            row["masters"] = row["masters"].split(",") if row["masters"] else []
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit(pin):
    parts = instance(pin).split(".")[:-1]
    if not parts:
        return "top"
    return ".".join(parts[:3] if parts[0] == "u_datapath" else parts[:2])


def kind(row):
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "port"
    if row["start_master"].startswith(MACROS):
        return "macro to register"
    if row["end_master"].startswith(MACROS):
        return "register to macro"
    if row["end_master"].startswith("ICG"):
        return "register to clock-gate enable"
    if MULTIPLIER.search(row["endpoint"]):
        return "register to register, inside a multiplier"
    return "register to register, other"


def cell_kinds(masters):
    kinds = collections.Counter(FLAVOUR.sub("", m).rstrip("0123456789").rstrip("x") for m in masters)
    flavours = collections.Counter((FLAVOUR.search(m).group(1) if FLAVOUR.search(m) else "?") for m in masters)
    text = " ".join(f"{k}:{n}" for k, n in kinds.most_common(4))
    return text, "/".join(f"{flavours.get(f, 0)}" for f in ("L", "R", "SL"))


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints of one clock by slack, unit and kind.")
    parser.add_argument("--table", required=True, help="table written by scripts/setup_endpoints.tcl")
    parser.add_argument("--limit-ps", type=float, required=True, help="limit the table was written with")
    parser.add_argument("--under-ps", type=float, default=0.0, help="endpoints counted by unit and kind")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()
    rows = read(args.table)
    if max(row["slack_ps"] for row in rows) > args.limit_ps:
        sys.exit(f"{args.table}: an endpoint above the limit {args.limit_ps} ps")
    data = [row for row in rows if row["end_master"] != "port"]

    print("endpoints under each slack, SS (ps): " + ", ".join(
        f"{bound:+d}: {sum(row['slack_ps'] < bound for row in rows)}" for bound in BOUNDS_PS if bound < args.limit_ps))
    print(f"worst {min(row['slack_ps'] for row in rows):+.1f} ps, total negative "
          f"{sum(min(row['slack_ps'], 0) for row in rows):.1f} ps, data endpoints listed {len(data)}")

    under = [row for row in rows if row["slack_ps"] < args.under_ps]
    print(f"\nendpoints under {args.under_ps:+.0f} ps by unit and kind ({len(under)})")
    by_unit = collections.Counter((unit(row["endpoint"]), kind(row)) for row in under)
    for (name, what), count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        worst = min(row["slack_ps"] for row in under if unit(row["endpoint"]) == name and kind(row) == what)
        print(f"  {count:5d}  worst {worst:+7.1f}  {name:40s} {what}")

    print(f"\n{args.worst} worst paths: slack, stages, cells L/R/SL, commonest cell kinds, start -> end")
    for row in sorted(rows, key=lambda row: row["slack_ps"])[:args.worst]:
        kinds, flavours = cell_kinds(row["masters"])
        print(f"  {row['slack_ps']:+7.1f} {row['stages']:3d}  {flavours:9s} {kinds:40s} "
              f"{instance(row['startpoint'])} -> {row['endpoint']}")


if __name__ == "__main__":
    main()
