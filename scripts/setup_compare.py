#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

LIMITS_PS = [20, 30, 40, 50]
# Fractional sizes that the repairs could already use before release 1.1 (synthesis leaves them)
EARLIER_FRACTIONAL = ("INVxp33", "INVxp67", "NAND2xp67", "NOR2xp67")
FRACTIONAL = re.compile(r"(xp\d|x1p\d)")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def read_facts(folder):
    """Setup slack and start of each endpoint, and each register's clock latency, in ps."""
    path = Path(folder) / "sta.tsv"
    slack, latency = {}, {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1:3] == ["max", "setup"]:
                if len(fields) != 7:
                    sys.exit(f"{path}: slack record not understood: {line.strip()}")
                slack[fields[5]] = (float(fields[4]) * 1000, fields[6])
            elif fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"{path}: sink record not understood: {line.strip()}")
                latency[instance(fields[2])] = float(fields[3]) * 1000
    if not slack or not latency:
        sys.exit(f"{path}: no setup slack or no clock sinks")
    return slack, latency


def counts(slack):
    data = [value for pin, (value, _) in slack.items() if pin.endswith("/D")]
    return [sum(value < limit for value in data) for limit in LIMITS_PS]


def endpoints(args):
    before, before_latency = read_facts(args.before)
    after, after_latency = read_facts(args.after)
    print(f"data endpoints below {', '.join(f'+{limit}' for limit in LIMITS_PS)} ps")
    for name, slack in ((args.before_name, before), (args.after_name, after)):
        print(f"  {name:10s} {'  '.join(f'{count:5d}' for count in counts(slack))}")

    common = [pin for pin in after if pin in before and pin.endswith("/D")]
    if not common:
        sys.exit("no data endpoint in both")
    change = [after[pin][0] - before[pin][0] for pin in common]
    print(f"same data endpoints: {len(common)}, slack change median {statistics.median(change):+.1f} ps, "
          f"mean {statistics.mean(change):+.1f} ps")

    def latency(table, pin):
        value = table.get(instance(pin))
        return "--" if value is None else f"{value:.1f}"

    for name, slack, other_name, other in ((args.after_name, after, args.before_name, before),
                                           (args.before_name, before, args.after_name, after)):
        print(f"worst {args.count} of {name}: slack {name} / {other_name}, capture and launch latency "
              f"{args.before_name} -> {args.after_name}")
        for pin, (value, start) in sorted(slack.items(), key=lambda item: item[1][0])[:args.count]:
            other_value = other.get(pin, (float("nan"), ""))[0]
            print(f"  {value:6.1f} {other_value:6.1f}  capture {latency(before_latency, pin)} -> "
                  f"{latency(after_latency, pin)}  launch {latency(before_latency, start)} -> "
                  f"{latency(after_latency, start)}  {pin} from {start}")

    tail = [(pin, start) for pin, (value, start) in after.items() if value < 50 and pin.endswith("/D")]
    skew = [after_latency[instance(pin)] - after_latency[instance(start)] for pin, start in tail
            if instance(pin) in after_latency and instance(start) in after_latency]
    if skew:
        print(f"{args.after_name} below +50 ps: capture minus launch latency mean {statistics.mean(skew):+.1f} ps "
              f"over {len(skew)} of {len(tail)}")


def read_paths(path):
    """Each path of a full report: start, end, slack and the data path's (master, delay) stages."""
    found = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                if current is not None:
                    sys.exit(f"{path}: path from {current['start']} has no slack")
                current = {"start": line.split()[1], "stages": [], "data": True}
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif "data arrival time" in line:
                current["data"] = False
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
                found.append(current)
                current = None
            elif current["data"]:
                stage = re.match(r"\s+(-?[\d.]+)\s+-?[\d.]+ [v^] \S+ \((\S+)\)", line)
                if stage:
                    current["stages"].append((stage.group(2), float(stage.group(1))))
    if current is not None:
        sys.exit(f"{path}: the last path has no slack")
    if not found:
        sys.exit(f"{path}: no path")
    return found


def paths(args):
    for path in args.report:
        found = [item for item in read_paths(path) if item["stages"]]
        print(f"{path}: {len(found)} paths")
        for limit in (30, 50):
            chosen = [item for item in found if item["slack"] < limit]
            if not chosen:
                print(f"  below +{limit} ps: none")
                continue
            newer = [[(master, delay) for master, delay in item["stages"]
                      if FRACTIONAL.search(master) and not master.startswith(EARLIER_FRACTIONAL)]
                     for item in chosen]
            print(f"  below +{limit} ps: {len(chosen)} paths, {sum(1 for cells in newer if cells)} with cells of "
                  f"the newer fractional sizes, {statistics.mean(len(cells) for cells in newer):.2f} of them a "
                  f"path, {statistics.mean(sum(delay for _, delay in cells) for cells in newer):.1f} ps a path")
        kinds = {}
        for item in found:
            if item["slack"] < 50:
                for master, _ in item["stages"]:
                    if FRACTIONAL.search(master) and not master.startswith(EARLIER_FRACTIONAL):
                        kind = master.split("_ASAP7")[0]
                        kinds[kind] = kinds.get(kind, 0) + 1
        if kinds:
            common = sorted(kinds.items(), key=lambda item: -item[1])[:6]
            print("  commonest below +50 ps: " + ", ".join(f"{kind} {count}" for kind, count in common))


def main():
    parser = argparse.ArgumentParser(description="Setup tails of two layouts at SS in func.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("endpoints", help="sign-off endpoint slacks of two builds")
    compare.add_argument("--before", required=True, help="sign-off timing folder, e.g. timing/func/SS")
    compare.add_argument("--after", required=True)
    compare.add_argument("--before-name", default="before")
    compare.add_argument("--after-name", default="after")
    compare.add_argument("--count", type=int, default=8)
    compare.set_defaults(run=endpoints)
    report = commands.add_parser("paths", help="cells on the paths of scripts/setup_paths.tcl")
    report.add_argument("--report", nargs="+", required=True)
    report.set_defaults(run=paths)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
