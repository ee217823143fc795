#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most \d+(?:\.\d+)?\), (\d+(?:\.\d+)?) mV at (.+)$")
FED = re.compile(r"VDD at the (\d+) points of power\.sources; VSS at the (\d+) points of power\.sources")


class Unread(Exception):
    pass


def run_name(run):
    """Orientation and offset from a folder named R0-OFFSET, MX-OFFSET or OLD-OFFSET (R0, fed on the
    crossings of release 1.3.1's straps alone)."""
    name = os.path.basename(os.path.normpath(run))
    match = re.fullmatch(r"(R0|MX|OLD)-(\d+(?:\.\d+)?)", name)
    if not match:
        sys.exit(f"{run}: the folder's name gives no orientation and offset")
    return match[1], float(match[2])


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


def printed_step(value, digits):
    """Half a unit in the last place of a figure printed to so many significant digits."""
    return 0.5 * 10 ** (math.floor(math.log10(value)) - digits + 1) if value > 0 else 0.0


def read_run(run):
    """Drop in % and mV and its place on each rail, and the supply, from the sign-off's report of the IR check."""
    path = os.path.join(run, "signoff", "report.json")
    try:
        check = json.load(open(path))["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        notes = check.get("notes", [])
        figure = float(check["figures"]["ir_drop_pct"]["value"])
        figure_mv = float(check["figures"]["ir_drop_mv"]["value"])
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
        rails[rail] = (float(match[1]), float(match[2]), match[3])
    if abs(max(pct for pct, _, _ in rails.values()) - figure) > 0.001:
        raise Unread(f"ir_drop_pct {figure} in {path} is not the larger of the rails' drops")

    # The items print the drop to five digits in % and to three in mV, so each rail's mV is taken
    # from its % and the supply, which the report's unrounded figures of the larger drop give.
    if not figure > 0 or not figure_mv > 0:
        raise Unread(f"ir_drop_pct {figure} and ir_drop_mv {figure_mv} in {path} give no supply voltage")
    volts = figure_mv / figure / 10
    for rail, (pct, printed, place) in rails.items():
        mv = pct * volts * 10
        if abs(mv - printed) > printed_step(mv, 3) + printed_step(pct, 5) * volts * 10 + 1e-9:
            raise Unread(f"drop/{rail} in {path} prints {printed:g} mV, against {mv:.4f} mV from "
                         f"{pct:g} % of {volts:.4f} V")
        rails[rail] = (pct, mv, place)

    # The run must have fed the grid at the points written for its offset.
    fed = next((FED.search(note) for note in notes if FED.search(note)), None)
    if not fed:
        raise Unread(f"no note of the feed points in {path}")
    counts = feed_counts(os.path.join(run, "sources.toml"))
    if (int(fed[1]), int(fed[2])) != (counts["VDD"], counts["VSS"]):
        raise Unread(f"the check fed {fed[1]} / {fed[2]} points, the offset's sources have "
                     f"{counts['VDD']} / {counts['VSS']}")
    return rails, volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="one folder per offset, named R0-OFFSET, MX-OFFSET or OLD-OFFSET")
    parser.add_argument("--vdd-limit-mv", type=float, required=True, help="largest drop on VDD")
    parser.add_argument("--vss-limit-mv", type=float, required=True, help="largest drop on VSS")
    parser.add_argument("--expect-over", action="store_true",
                        help="pass only if every run was read and is over a rail's limit, and each rail is over "
                             "its limit in some run (the self-test)")
    args = parser.parse_args()
    limits = {"VDD": args.vdd_limit_mv, "VSS": args.vss_limit_mv}

    rows, unread, supplies = [], 0, set()
    for run in sorted(args.runs, key=lambda run: (run_name(run)[0] != "R0", run_name(run)[1])):
        orientation, offset = run_name(run)
        try:
            rails, volts = read_run(run)
        except Unread as error:
            rows.append((orientation, offset, None, f"MISSING  {error}"))
            unread += 1
            continue
        supplies.add(round(volts, 4))
        over = [rail for rail in RAILS if rails[rail][1] > limits[rail]]
        verdict = f"OVER {'+'.join(over)}" if over else "PASS"
        rows.append((orientation, offset, rails, verdict))

    print(f"{'orient':6}  {'offset':>6}  {'VDD %':>6}  {'VDD mV':>6}  {'VSS %':>6}  {'VSS mV':>6}  {'verdict':12}  worst point")
    for orientation, offset, rails, verdict in rows:
        if rails is None:
            print(f"{orientation:6}  {offset:6.3f}  {'--':>6}  {'--':>6}  {'--':>6}  {'--':>6}  {verdict}")
            continue
        worst = max(RAILS, key=lambda rail: rails[rail][1] / limits[rail])
        print(f"{orientation:6}  {offset:6.3f}  {rails['VDD'][0]:6.3f}  {rails['VDD'][1]:6.3f}  "
              f"{rails['VSS'][0]:6.3f}  {rails['VSS'][1]:6.3f}  {verdict:12}  {worst} at {rails[worst][2]}")

    read = [row for row in rows if row[2] is not None]
    for rail in RAILS:
        if read:
            orientation, offset, rails, _ = max(read, key=lambda row: row[2][rail][1])
            pct, mv, place = rails[rail]
            print(f"worst {rail}: {mv:.3f} mV ({pct:.3f} %) at {orientation} {offset:g} um, {place}")
    if supplies:
        print(f"supply from the reports: {', '.join(f'{volts:g}' for volts in sorted(supplies))} V")

    over = sum(1 for row in read if row[3] != "PASS")
    rails_over = {rail: sum(1 for row in read if row[2][rail][1] > limits[rail]) for rail in RAILS}
    print(f"{len(read)} of {len(rows)} runs read, {over} over a limit (VDD {limits['VDD']:g} mV in "
          f"{rails_over['VDD']}, VSS {limits['VSS']:g} mV in {rails_over['VSS']})")
    if args.expect_over:
        good = not unread and over == len(rows) and all(rails_over.values())
        print("SELF-TEST " + ("PASS: every weakened run is over a limit, and each rail in some run" if good else
                              "FAIL: a weakened run was not read or is within the limits, or a rail is "
                              "within its limit in every run"))
    else:
        good = not unread and not over
        print("FEED SWEEP " + ("PASS" if good else "FAIL"))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
