#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most \d+(?:\.\d+)?\), (\d+(?:\.\d+)?) mV at (.+)$")
FED = re.compile(r"VDD at the (\d+) points of power\.sources; VSS at the (\d+) points of power\.sources")


class Unread(Exception):
    pass


def run_name(run):
    """Orientation and offset from a folder named R0-OFFSET, MX-OFFSET or, as the older sweep names it, vdd-OFFSET."""
    name = os.path.basename(os.path.normpath(run))
    match = re.fullmatch(r"(R0|MX|vdd)-(\d+(?:\.\d+)?)", name)
    if not match:
        sys.exit(f"{run}: the folder's name gives no orientation and offset")
    return ("R0" if match[1] == "vdd" else match[1]), float(match[2])


def feed_counts(path):
    counts = {}
    try:
        for line in open(path):
            net = re.match(r"^(VDD|VSS) = \[", line)
            if net:
                counts[net[1]] = line.count('["M7",')
    except OSError as error:
        raise Unread(f"no feed points: {error}")
    if set(counts) != set(RAILS):
        raise Unread(f"{path} does not give the feed points of both rails")
    return counts


def read_run(run):
    """Drop in % and mV and its place on each rail, from the sign-off's report of the IR check."""
    path = os.path.join(run, "signoff", "report.json")
    try:
        check = json.load(open(path))["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        notes = check.get("notes", [])
        figure = check["figures"]["ir_drop_pct"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unread(f"no IR check in {path}: {error!r}")

    others = [f"{name} {item['status']}" for name, item in items.items()
              if not name.startswith("drop/") and item["status"] != "pass"]
    if others:
        raise Unread(f"the IR check failed on more than the drop: {', '.join(others)}")
    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unread(f"no drop/{rail} item in {path}")
        match = DROP.match(item["text"])
        if not match:
            raise Unread(f"unparsed drop/{rail} text in {path}: {item['text']!r}")
        rails[rail] = (float(match[1]), match[2], match[3])
    if abs(max(pct for pct, _, _ in rails.values()) - figure) > 0.001:
        raise Unread(f"ir_drop_pct {figure} in {path} is not the larger of the rails' drops")

    # The run must have fed the grid at the points written for its offset.
    fed = next((FED.search(note) for note in notes if FED.search(note)), None)
    if not fed:
        raise Unread(f"no note of the feed points in {path}")
    counts = feed_counts(os.path.join(run, "sources.toml"))
    if (int(fed[1]), int(fed[2])) != (counts["VDD"], counts["VSS"]):
        raise Unread(f"the check fed {fed[1]} / {fed[2]} points, the offset's sources have "
                     f"{counts['VDD']} / {counts['VSS']}")
    return check["status"], rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="one folder per offset, named R0-OFFSET, MX-OFFSET or vdd-OFFSET")
    parser.add_argument("--limit-pct", type=float,
                        help="judge each rail against this drop in place of the sign-off's own status")
    parser.add_argument("--expect-over", action="store_true",
                        help="pass only if every run was read and each is over --limit-pct (the self-test)")
    args = parser.parse_args()
    if args.expect_over and args.limit_pct is None:
        sys.exit("--expect-over needs --limit-pct")

    rows, unread = [], 0
    for run in sorted(args.runs, key=lambda run: (run_name(run)[0] != "R0", run_name(run)[1])):
        orientation, offset = run_name(run)
        try:
            status, rails = read_run(run)
        except Unread as error:
            rows.append((orientation, offset, None, f"MISSING  {error}"))
            unread += 1
            continue
        if args.limit_pct is None:
            verdict = status.upper()
        else:
            over = [rail for rail in RAILS if rails[rail][0] > args.limit_pct]
            verdict = f"OVER {'+'.join(over)}" if over else "PASS"
        rows.append((orientation, offset, rails, verdict))

    print(f"{'orient':6}  {'offset':>6}  {'VDD %':>6}  {'VDD mV':>6}  {'VSS %':>6}  {'VSS mV':>6}  {'verdict':12}  worst point")
    for orientation, offset, rails, verdict in rows:
        if rails is None:
            print(f"{orientation:6}  {offset:6.2f}  {'--':>6}  {'--':>6}  {'--':>6}  {'--':>6}  {verdict}")
            continue
        worst = max(RAILS, key=lambda rail: rails[rail][0])
        print(f"{orientation:6}  {offset:6.2f}  {rails['VDD'][0]:6.3f}  {rails['VDD'][1]:>6}  "
              f"{rails['VSS'][0]:6.3f}  {rails['VSS'][1]:>6}  {verdict:12}  {worst} at {rails[worst][2]}")

    read = [row for row in rows if row[2] is not None]
    for rail in RAILS:
        if read:
            orientation, offset, rails, _ = max(read, key=lambda row: row[2][rail][0])
            pct, mv, place = rails[rail]
            print(f"worst {rail}: {pct:.3f} % ({mv} mV) at {orientation} {offset:g} um, {place}")
    if args.limit_pct is None:
        print(f"{len(read)} of {len(rows)} runs read")
        sys.exit(1 if unread else 0)

    over = sum(1 for row in read if row[3] != "PASS")
    print(f"{len(read)} of {len(rows)} runs read, {over} over {args.limit_pct:g} % on a rail")
    if args.expect_over:
        good = not unread and over == len(rows)
        print("SELF-TEST " + ("PASS: every weakened run is over the limit" if good else
                              "FAIL: a weakened run was not read or is within the limit"))
    else:
        good = not unread and not over
        print("FEED SWEEP " + ("PASS" if good else "FAIL"))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
