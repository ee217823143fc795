#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

# Each comparison: name, mode, sign-off corner, side, flow corner. The flow has no typical
# corner, so typical hold is held against the fast one, whose margin has to cover it.
COMPARISONS = [
    ("setup SS", "SS", "max", "slow"),
    ("hold FF", "FF", "min", "fast"),
    ("hold SS", "SS", "min", "slow"),
    ("hold TT", "TT", "min", "fast"),
]
MODES = ["func", "shift"]
TYPES = [
    "reg-to-reg core_clk",
    "reg-to-reg fe_clk, fec_clk",
    "into macros",
    "out of macros",
    "ports in",
    "ports out",
    "crossings and resets",
    "shift hops between trees",
    "shift within a tree",
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_type(record):
    mode = record["mode"]
    if mode == "shift":
        if record["end_kind"] == "port" or record["start_kind"] == "port":
            return "ports out" if record["end_kind"] == "port" else "ports in"
        if "latch" in (record["end_kind"], record["start_kind"]):
            return "shift hops between trees"
        if record["role"] in ("recovery", "removal"):
            return "crossings and resets"
        return "shift within a tree"
    if record["role"] in ("recovery", "removal") or record["group"] == "path delay":
        return "crossings and resets"
    if record["end_kind"] == "port":
        return "ports out"
    if record["start_kind"] == "port":
        return "ports in"
    if record["end_kind"] == "macro":
        return "into macros"
    if record["start_kind"] == "macro":
        return "out of macros"
    if record["start_clock"] == record["end_clock"] == "core_clk":
        return "reg-to-reg core_clk"
    return "reg-to-reg fe_clk, fec_clk"


def read_flow(paths):
    """{(mode, corner, side, endpoint): record} from the session's tables."""
    found = {}
    for path in paths:
        with open(path, newline="") as handle:
            for record in csv.DictReader(handle, delimiter="\t"):
                record["slack"] = float(record["slack_ns"])
                key = (record["mode"], record["corner"], record["side"], record["endpoint"])
                if key not in found or record["slack"] < found[key]["slack"]:
                    found[key] = record
    if not found:
        sys.exit(f"correlation: no endpoint in {', '.join(map(str, paths))}")
    return found


def read_signoff(folder, mode, corner):
    """{(side, endpoint): (slack, start instance)} from the sign-off's timing facts."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"correlation: {path} is missing")
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"correlation: line not parsed in {path}: {line.strip()}")
            _, side, _, _, slack, end, start = fields
            value = float(slack)
            if (side, end) not in found or value < found[(side, end)][0]:
                found[(side, end)] = (value, instance(start))
    if not found:
        sys.exit(f"correlation: no slack line in {path}")
    return found


def pairs(flow, signoff, mode, corner, side, flow_corner):
    """(type, endpoint, flow slack, sign-off slack, same start) for each endpoint timed by both."""
    rows = []
    for (side_, end), (slack, start) in signoff.items():
        if side_ != side:
            continue
        record = flow.get((mode, flow_corner, side, end))
        if record is None:
            continue
        same = instance(record["startpoint"]) == start
        rows.append((path_type(record), end, record["slack"], slack, same))
    return rows


def summary(offsets):
    return (len(offsets), statistics.mean(offsets), statistics.median(offsets), min(offsets), max(offsets))


def main():
    parser = argparse.ArgumentParser(description="slack of the flow's timing session against the sign-off's, endpoint by endpoint")
    parser.add_argument("--flow", nargs="+", required=True, help="tables of the flow's session")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--variant", action="append", default=[], metavar="NAME=TABLE[,TABLE]",
                        help="other sessions, compared with the flow's on the same endpoints")
    parser.add_argument("--sample", type=int, default=25,
                        help="endpoints of each type and comparison, those with the least sign-off slack")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--csv", help="every sampled endpoint with both slacks")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    variants = []
    for item in args.variant:
        name, _, tables = item.partition("=")
        if not tables:
            sys.exit(f"correlation: variant {item} has no table")
        variants.append((name, read_flow(tables.split(","))))

    lines = []
    sampled = []
    worst = {}
    for mode in MODES:
        for comparison, corner, side, flow_corner in COMPARISONS:
            signoff = read_signoff(args.signoff, mode, corner)
            rows = pairs(flow, signoff, mode, corner, side, flow_corner)
            timed = sum(1 for key in signoff if key[0] == side)
            if not rows:
                sys.exit(f"correlation: no common endpoint for {mode} {comparison}")
            lines.append(f"{mode} {comparison}: {len(rows)} of {timed} sign-off endpoints matched")
            for kind in TYPES:
                chosen = sorted((row for row in rows if row[0] == kind), key=lambda row: row[3])[: args.sample]
                if not chosen:
                    continue
                offsets = [(row[3] - row[2]) * 1e3 for row in chosen]
                count, mean, median, low, high = summary(offsets)
                everything = [(row[3] - row[2]) * 1e3 for row in rows if row[0] == kind]
                all_mean = statistics.mean(everything)
                same = sum(1 for row in chosen if row[4])
                text = (f"  {kind:28s} n {count:3d} offset mean {mean:+7.2f} median {median:+7.2f} "
                        f"min {low:+7.2f} max {high:+7.2f} ps; all {len(everything):5d} mean {all_mean:+7.2f}; "
                        f"same start {same}/{count}; worst sign-off {chosen[0][3] * 1e3:+8.2f} flow {chosen[0][2] * 1e3:+8.2f}")
                for name, table in variants:
                    moved = []
                    for row in chosen:
                        record = table.get((mode, flow_corner, side, row[1]))
                        if record is not None:
                            moved.append((row[3] - record["slack"]) * 1e3)
                    if moved:
                        text += f"; {name} {statistics.mean(moved):+7.2f} (min {min(moved):+7.2f})"
                    else:
                        text += f"; {name} none"
                lines.append(text)
                worst[(mode, comparison, kind)] = low
                for row in chosen:
                    sampled.append((mode, comparison, *row))

    # SHORTFALLS
    # A margin has to cover the sampled endpoint at which sign-off reads the least slack against the flow.
    for mode in MODES:
        for comparison, *_ in COMPARISONS:
            found = [(value, kind) for (mode_, comparison_, kind), value in worst.items()
                     if mode_ == mode and comparison_ == comparison]
            value, kind = min(found)
            lines.append(f"largest shortfall, {mode} {comparison}: {value:+.2f} ps ({kind})")
    lines.append(f"sampled endpoints: {len(sampled)}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "comparison", "type", "endpoint", "flow_ns", "signoff_ns", "same_start"])
            writer.writerows(sampled)


if __name__ == "__main__":
    main()
