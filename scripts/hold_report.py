#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from breakdown import Clocks, Design, HoldPaths, read_netlist, read_pin_directions
from own_cells import PHYSICAL, area, read_def, read_lef

MODES = ("func", "shift", "capture")
NEAR_PS = 10


def read_components(path):
    _, components, _ = read_def(path)
    return dict(components)


def logged(path, message):
    counts = [int(n) for n in re.findall(message, Path(path).read_text())]
    return sum(counts)


def read_timing(path, mode):
    """Worst hold slack, endpoints within NEAR_PS and the worst paths of one own timing log."""
    text = Path(path).read_text()
    slack = re.search(rf"^FIGURE hold_slack_{mode}_tt_ps (-?[\d.]+)$", text, re.M)
    near = re.search(rf"^FIGURE hold_endpoints_within_{NEAR_PS}ps_{mode}_tt (\d+)$", text, re.M)
    paths = re.findall(rf"^HOLDPATH {mode} (-?[\d.]+) (\S+) (\S+) (\S+)$", text, re.M)
    if not slack or not near or not paths:
        sys.exit(f"{path}: no hold figures of mode {mode}")
    return float(slack.group(1)), int(near.group(1)), [(float(s), c, a, b) for s, c, a, b in paths]


def report(args):
    """Prints the report and returns its misses."""
    sizes, _, blocks = read_lef(args.lef)
    misses = []

    # HOLD BUFFERS BY STAGE
    # The repair gives every buffer that it inserts a name of its own pattern and logs how many it
    # inserted. A name that appears at a stage is counted as that stage's, and each stage's count
    # must equal its log.
    hold_name = re.compile(args.hold_name)
    print("Hold buffers by stage (added, removed, total in the layout after the stage)")
    logs = dict(entry.split("=", 1) for entry in args.logs)
    previous = set()
    components = {}
    first_stage = {}
    for entry in args.stages:
        stage, path = entry.split("=", 1)
        components = read_components(path)
        names = {name for name in components if hold_name.fullmatch(name)}
        added, removed = names - previous, previous - names
        for name in added:
            first_stage.setdefault(name, stage)
        line = f"  {stage:<8} added {len(added):6d}  removed {len(removed):5d}  total {len(names):6d}"
        if stage in logs:
            inserted = logged(logs[stage], args.repair_message)
            line += f"  repair log {inserted}"
            if inserted != len(added):
                misses.append(f"{stage}: {len(added)} new hold buffers against {inserted} in {logs[stage]}")
        elif added:
            misses.append(f"{stage}: {len(added)} hold buffers added where no repair log is given")
        print(line)
        print(f"FIGURE hold_buffers_added_{stage} {len(added)}")
        previous = names

    # HOLD BUFFER AREA
    # The routed layout is the last stage. Its standard-cell area leaves out macros and physical
    # cells (taps, fillers, decaps).
    cells = {name: master for name, master in components.items()
             if master not in blocks and not PHYSICAL.match(master)}
    cell_area = sum(area(sizes, master) for master in cells.values())
    hold = {name: master for name, master in cells.items() if hold_name.fullmatch(name)}
    # The repair takes plain buffers or the kit's hold cells (HB*), which are buffers too.
    odd = sorted({master for master in hold.values() if not master.startswith(("BUF", "HB"))})
    if odd:
        misses.append(f"hold-repair names on cells that are no buffers: {' '.join(odd)}")
    hold_area = sum(area(sizes, master) for master in hold.values())
    hold_pct = 100 * hold_area / cell_area
    masters = {}
    for master in hold.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"Hold buffers in the routed layout by master: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"FIGURE standard_cell_area_um2 {cell_area:.2f}")
    print(f"FIGURE hold_buffers {len(hold)}")
    print(f"FIGURE hold_buffer_area_um2 {hold_area:.2f}")
    print(f"FIGURE hold_buffer_area_pct {hold_pct:.2f}")
    if hold_pct >= args.hold_limit_pct:
        misses.append(f"hold buffers {hold_pct:.2f}% of standard-cell area (limit under {args.hold_limit_pct}%)")

    # HOLD BUFFERS BY STAGE AND MODE
    # Each buffer of the routed layout is put to the first mode whose hold checks cover its path,
    # at the stage that added it. Paths within one tree are func's. Scan hops, and paths between
    # two trees into inputs that shift checks too, are shift's. The rest, between two trees into
    # scan flops' data inputs, only capture checks.
    ports, netlist_cells = read_netlist(args.netlist)
    design = Design(ports, netlist_cells, read_pin_directions(args.lef), blocks)
    paths = HoldPaths(design, Clocks(design))
    stage_names = [entry.split("=", 1)[0] for entry in args.stages]
    table = {mode: {stage: 0 for stage in stage_names} for mode in MODES}
    absent = sorted(name for name in hold if name not in netlist_cells)
    if absent:
        misses.append(f"{len(absent)} hold buffers of the routed layout are not in {args.netlist}, such as {absent[0]}")
    for name in sorted(set(hold) - set(absent)):
        table[paths.mode(name)][first_stage[name]] += 1
    print("Hold buffers by stage and by the mode that asked for them")
    print(f"  {'mode':8} " + " ".join(f"{stage:>7}" for stage in stage_names) + f" {'total':>7}")
    for mode in MODES:
        counts = table[mode]
        print(f"  {mode:8} " + " ".join(f"{counts[stage]:7d}" for stage in stage_names) + f" {sum(counts.values()):7d}")
        print(f"FIGURE hold_buffers_{mode} {sum(counts.values())}")

    # HOLD AT TT
    timings = dict(entry.split("=", 1) for entry in args.timing)
    for mode in MODES:
        if mode not in timings:
            sys.exit(f"no timing log for mode {mode}")
        slack, near, paths = read_timing(timings[mode], mode)
        print(f"FIGURE hold_slack_{mode}_tt_ps {slack:.2f}")
        print(f"FIGURE hold_endpoints_within_{NEAR_PS}ps_{mode}_tt {near}")
        print(f"Worst hold paths at TT, {mode} (slack ps, capture clock, startpoint, endpoint)")
        for path_slack, clock, start, end in paths:
            print(f"  {path_slack:8.2f}  {clock:<8} {start}  ->  {end}")
        if slack < args.hold_slack_min_ps:
            misses.append(f"hold at TT in {mode} {slack:.2f} ps (limit {args.hold_slack_min_ps} ps)")
        if abs(paths[0][0] - slack) > 0.01:
            misses.append(f"{mode}: worst listed path {paths[0][0]:.2f} ps against worst slack {slack:.2f} ps")
    return misses


# SELF TEST
# Each damaged copy of the inputs must fail the report for its own reason: a negative TT hold
# slack, a timing log without its hold figures, a routed layout whose hold buffers are copied
# until they take twice the area limit, and a stage whose repair log has lost its count.
def self_test(args):
    work = Path(tempfile.mkdtemp(prefix="hold_report_"))
    timings = dict(entry.split("=", 1) for entry in args.timing)
    stages = [entry.split("=", 1) for entry in args.stages]
    logs = dict(entry.split("=", 1) for entry in args.logs)
    final_stage, final_def = stages[-1]

    def run(name, expected, timing=None, stage_defs=None, stage_logs=None):
        command = [sys.executable, __file__, "--lef", *args.lef, "--netlist", args.netlist, "--hold-name", args.hold_name,
                   "--repair-message", args.repair_message,
                   "--stages", *[f"{s}={p}" for s, p in (stage_defs or stages)],
                   "--logs", *[f"{s}={p}" for s, p in (stage_logs or logs).items()],
                   "--timing", *[f"{m}={p}" for m, p in (timing or timings).items()]]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        found = [line for line in output.splitlines() if re.search(expected, line)]
        good = result.returncode != 0 and bool(found)
        print(f"self-test {name}: {'fails as it must' if good else 'WRONG'} "
              f"(exit {result.returncode}, {found[0] if found else 'no line matches ' + expected})")
        return good

    results = []
    negative = work / "negative.log"
    text = re.sub(r"^(FIGURE hold_slack_func_tt_ps) \S+$", r"\1 -3.00", Path(timings["func"]).read_text(), flags=re.M)
    negative.write_text(re.sub(r"^HOLDPATH func -?[\d.]+ ", "HOLDPATH func -3.00 ", text, count=1, flags=re.M))
    results.append(run("negative hold slack", r"^MISS hold at TT in func -3.00",
                       timing={**timings, "func": str(negative)}))

    missing = work / "missing.log"
    missing.write_text("\n".join(line for line in Path(timings["shift"]).read_text().splitlines()
                                 if not line.startswith("FIGURE hold_")))
    results.append(run("timing log without hold figures", r"no hold figures of mode shift",
                       timing={**timings, "shift": str(missing)}))

    tripled = work / "copied.def"
    hold_name = re.compile(args.hold_name)
    components = read_components(final_def)
    names = set(components)

    # With k copies of each hold buffer its share is (1 + k) H / (T + k H); k is the least that
    # reaches twice the limit.
    sizes, _, blocks = read_lef(args.lef)
    cells = {name: master for name, master in components.items()
             if master not in blocks and not PHYSICAL.match(master)}
    total = sum(area(sizes, master) for master in cells.values())
    held = sum(area(sizes, master) for name, master in cells.items() if hold_name.fullmatch(name))
    if held <= 0:
        sys.exit("self-test: the routed layout has no hold buffers to copy")
    share = 2 * args.hold_limit_pct / 100
    per_buffer = max(2, math.ceil((share * total - held) / (held * (1 - share))))
    copies = 0
    with open(final_def) as source, open(tripled, "w") as target:
        for line in source:
            target.write(line)
            match = re.match(r"^(\s*-\s+)(\S+)(\s.*)$", line, re.S)
            if match and hold_name.fullmatch(match.group(2)):
                for _ in range(per_buffer):
                    copies += 1
                    copy = f"{match.group(2)}{90_000_000 + copies}"
                    if copy in names or not hold_name.fullmatch(copy):
                        sys.exit(f"self-test: no free hold-buffer name for a copy of {match.group(2)}")
                    names.add(copy)
                    target.write(f"{match.group(1)}{copy}{match.group(3)}")
    text = tripled.read_text()
    declared = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    tripled.write_text(re.sub(r"^COMPONENTS\s+\d+", f"COMPONENTS {declared + copies}", text, count=1, flags=re.M))
    results.append(run(f"hold buffers copied {per_buffer} times", r"^MISS hold buffers [\d.]+% of standard-cell area",
                       stage_defs=stages[:-1] + [(final_stage, str(tripled))]))

    first = next(stage for stage, _ in stages if stage in logs)
    wrong = work / "repair.log"
    kept = [line for line in Path(logs[first]).read_text().splitlines() if not re.search(args.repair_message, line)]
    wrong.write_text("\n".join(kept) + "\n")
    results.append(run(f"repair log of {first} without its count", rf"^MISS {first}: \d+ new hold buffers against 0 ",
                       stage_logs={**logs, first: str(wrong)}))

    shutil.rmtree(work)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area and TT hold of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="STAGE=DEF in flow order, the routed layout last")
    parser.add_argument("--logs", nargs="*", default=[], help="STAGE=LOG of each stage's hold repair")
    parser.add_argument("--timing", nargs="+", required=True, help="MODE=LOG of the own timing at TT")
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--hold-name", required=True, help="pattern of the names that the hold repair gives")
    parser.add_argument("--repair-message", required=True,
                        help="pattern of the repair's log line, with the count of inserted buffers as group 1")
    parser.add_argument("--hold-limit-pct", type=float, default=10.0)
    parser.add_argument("--hold-slack-min-ps", type=float, default=0.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args) else 1)
    misses = report(args)
    for miss in misses:
        print(f"MISS {miss}")
    print("hold report: " + ("limits missed" if misses else "limits met"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
