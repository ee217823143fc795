#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("ff", "tt", "ss")
TREES = ("core_clk", "fe_clk", "fec_clk")

# CLASSES
# A capture path is new when its two ends sit on different functional trees, or at a port, where
# the tester's budgets replace the functional ones. Paths within one tree are those of the
# functional mode on a slower clock.
CLASSES = [
    ("crossing", "crossing pointer or toggle"),
    ("reset", "reset synchronizer or reset hand-over"),
    ("macro", "two-clock macro port"),
    ("lockup", "lockup latch"),
    ("scan_out", "scan output"),
    ("port", "other port (tester budget)"),
    ("other", "other across trees"),
]
CROSSING_CAPTURE = re.compile(r"u_(inbuf|outbuf)\.u_(write|read|credit|error)_sync\.sync_stage1")
CROSSING_LAUNCH = re.compile(r"u_(inbuf|outbuf)\.(write_gray|read_gray|credit_gray|error_toggle)")
RESET = re.compile(r"u_(core|in_core|in_fe|out_core|out_fec)_reset\.|^(core|fe|fec)_rst_n$")
MACRO = re.compile(r"\.u_macro/")
LOCKUP = re.compile(r"^scan_lockup_")
SCAN_OUT = re.compile(r"^scan_out(\[\d+\])?$|^scan_out_buffer_")


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    trees = {row["start_tree"], row["end_tree"]}
    if LOCKUP.search(start) or LOCKUP.search(end):
        return "lockup"
    if SCAN_OUT.search(end) or SCAN_OUT.search(start):
        return "scan_out"
    if "port" in trees:
        return "reset" if RESET.search(start) else "port"
    if "none" in trees:
        sys.exit(f"capture_paths: no tree for a path end: {start} -> {end}")
    if len(trees) == 1:
        return None
    if CROSSING_CAPTURE.search(end) or CROSSING_LAUNCH.search(start):
        return "crossing"
    if RESET.search(start) or RESET.search(end):
        return "reset"
    if MACRO.search(start) or MACRO.search(end):
        return "macro"
    return "other"


def read(path):
    if not Path(path).is_file():
        sys.exit(f"capture_paths: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"capture_paths: {path} holds no path")
    for row in rows:
        if row["side"] not in ("hold", "setup") or any(row.get(key) in (None, "") for key in
                                                        ("slack_ps", "endpoint", "startpoint", "start_tree", "end_tree")):
            sys.exit(f"capture_paths: {path}: row not understood: {row}")
        row["slack"] = float(row["slack_ps"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", nargs=3, metavar="CORNER=TSV", required=True,
                        help="worst path to each endpoint at FF, TT and SS (scripts/capture_paths.tcl)")
    parser.add_argument("--examples", type=int, default=2)
    args = parser.parse_args()
    tables = dict(entry.split("=", 1) for entry in args.paths)
    if sorted(tables) != sorted(CORNERS):
        sys.exit(f"capture_paths: corners {sorted(tables)}, not {list(CORNERS)}")

    ends = {key: set() for key, _ in CLASSES}
    worst = {}
    example = {}
    within = {}
    for corner in CORNERS:
        rows = read(tables[corner])
        for row in rows:
            key = classify(row)
            if key is None:
                slot = (corner, row["side"])
                within[slot] = min(within.get(slot, float("inf")), row["slack"])
                continue
            ends[key].add(row["endpoint"])
            slot = (key, corner, row["side"])
            if row["slack"] < worst.get(slot, float("inf")):
                worst[slot] = row["slack"]
                example[slot] = f"{row['startpoint']} -> {row['endpoint']}"

    heading = "  ".join(f"{side} {corner.upper():>2}" for side in ("hold", "setup") for corner in CORNERS)
    print(f"{'class':40} {'ends':>6}  {heading}")
    for key, label in CLASSES:
        cells = []
        for side in ("hold", "setup"):
            for corner in CORNERS:
                value = worst.get((key, corner, side))
                cells.append(f"{value:8.1f}" if value is not None else f"{'-':>8}")
        print(f"{label:40} {len(ends[key]):6d}  " + "  ".join(cells))
        print(f"FIGURE capture_paths_{key} {len(ends[key])}")
    cells = [f"{within.get((corner, side), float('nan')):8.1f}" for side in ("hold", "setup") for corner in CORNERS]
    print(f"{'within one tree (as in function)':40} {'':6}  " + "  ".join(cells))
    print("Worst path of each class (hold at FF, setup at SS)")
    for key, label in CLASSES:
        for corner, side in (("ff", "hold"), ("ss", "setup")):
            if (key, corner, side) in example:
                print(f"  {label}, {side} {corner.upper()} {worst[(key, corner, side)]:.1f} ps: {example[(key, corner, side)]}")


if __name__ == "__main__":
    main()
