#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("view_names.tcl")
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
STEPS = ["netlist", "spef", "sdc", "checks", "done"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")  # cells without a timing view
FIGURES = ["unannotated_drivers", "partially_annotated_drivers", "loaded_nets_without_parasitics",
           "disabled_cells", "unconstrained_endpoints", "endpoints_behind_disabled_cells", "held_macros",
           "endpoints_behind_held_macros"]


def corner_of(spef):
    match = re.search(r"\.(slow|typical|fast)\.spef$", spef)
    if not match:
        raise ValueError(f"no corner in the name of {spef}")
    return match.group(1)


def run_session(timer, cell, netlist, spef, sdc, log):
    env = {**os.environ, "VIEW_CELL": cell, "VIEW_TAG": TAGS[corner_of(spef)], "VIEW_NETLIST": netlist,
           "VIEW_SPEF": spef, "VIEW_SDC": sdc}
    with open(log, "w") as out:
        code = subprocess.run([timer, "-no_init", "-exit", str(SCRIPT)], stdout=out, stderr=subprocess.STDOUT,
                              env=env, timeout=1800).returncode
    return code


def judge(log, code):
    """Figures and misses of one session, from its log."""
    lines = Path(log).read_text().splitlines()
    step = "libraries"
    warnings = {name: [] for name in ["libraries"] + STEPS}
    figures = {}
    listed = {"UNANNOTATED": [], "UNCONSTRAINED": [], "DISABLED": [], "HELD": []}
    black_boxes = {}
    for line in lines:
        if line.startswith("STEP "):
            step = line.split()[1]
            continue
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = int(value)
            continue
        head = line.split(" ", 1)[0]
        if head in listed:
            listed[head].append(line.split(" ", 1)[1])
            continue
        match = re.match(r"^Warning \d+: .* module (\S+) not found\. Creating black box for (\S+)\.", line)
        if match:
            black_boxes.setdefault(match.group(1), []).append(match.group(2))
            continue
        if re.match(r"^(Warning|Error)\b", line):
            warnings[step].append(line)
    misses = []
    if code != 0:
        misses.append(f"the timer exited with {code}")
    if step != "done":
        misses.append(f"the session stopped after step '{step}'")
    for name in FIGURES:
        if name not in figures and step == "done":
            misses.append(f"figure {name} missing")
    for master, names in sorted(black_boxes.items()):
        if not PHYSICAL.match(master):
            misses.append(f"netlist cell {master} has no timing view (such as {names[0]})")
    for step_name in ("netlist", "spef", "sdc", "checks"):
        for line in warnings[step_name]:
            misses.append(f"{step_name}: {line}")
    if figures.get("loaded_nets_without_parasitics"):
        misses.append(f"{figures['loaded_nets_without_parasitics']} loaded nets without parasitics, such as "
                      f"{listed['UNANNOTATED'][0]}")
    if figures.get("partially_annotated_drivers"):
        misses.append(f"{figures['partially_annotated_drivers']} partially annotated drivers")
    if figures.get("unconstrained_endpoints"):
        misses.append(f"{figures['unconstrained_endpoints']} unconstrained endpoints, such as {listed['UNCONSTRAINED'][0]}")
    figures["physical_masters_without_timing_view"] = sum(1 for m in black_boxes if PHYSICAL.match(m))
    figures["library_warnings"] = len(warnings["libraries"])
    return figures, misses, listed


def check(args, label="names"):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pairs = list(itertools.product(args.spef, args.sdc))
    logs = [work / f"{Path(spef).stem}.{Path(sdc).stem}.log" for spef, sdc in pairs]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda job: run_session(args.timer, args.cell, args.netlist, *job[0], job[1]),
                              zip(pairs, logs)))
    failed = 0
    spef_width = max(len(Path(spef).name) for spef in args.spef)
    sdc_width = max(len(Path(sdc).name) for sdc in args.sdc)
    print(f"{'SPEF':{spef_width}} {'SDC':{sdc_width}} {'unannot.':>8} {'loaded':>6} {'unconstr.':>9} {'lockup':>6} "
          f"{'phys.':>6} {'misses':>6}")
    for (spef, sdc), log, code in zip(pairs, logs, codes):
        figures, misses, listed = judge(log, code)
        print(f"{Path(spef).name:{spef_width}} {Path(sdc).name:{sdc_width}} {figures.get('unannotated_drivers', '-'):>8} "
              f"{figures.get('loaded_nets_without_parasitics', '-'):>6} {figures.get('unconstrained_endpoints', '-'):>9} "
              f"{figures.get('endpoints_behind_disabled_cells', '-'):>6} {figures['physical_masters_without_timing_view']:>6} "
              f"{len(misses):>6}")
        for name in listed["DISABLED"]:
            print(f"  behind a disabled cell: {name}")
        if listed["HELD"]:
            print(f"  {len(listed['HELD'])} endpoints fed only by the {figures['held_macros']} macros that the mode holds "
                  f"unclocked, such as {listed['HELD'][0]}")
        for miss in misses[:args.show]:
            print(f"  MISS {miss}")
        if len(misses) > args.show:
            print(f"  MISS ... {len(misses) - args.show} more in {log}")
        failed += bool(misses)
    print(f"{'FAIL' if failed else 'PASS'} {label}: {len(pairs) - failed} of {len(pairs)} sessions clean")
    return failed


def self_test(args):
    """A SPEF without one loaded net and an SDC that names a port the engine lacks must each fail."""
    spef = args.spef[0]
    sdc = args.sdc[0]
    text = Path(spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))
    victim = None
    for match in re.finditer(r"^\*D_NET (\*\d+) [\d.e+-]+\n(.*?)^\*END\n", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"^\*[IP] \S+ O\b", body, re.M) and re.search(r"^\*I \S+ I\b", body, re.M):
            victim = match
            break
    if victim is None:
        print("self-test: no net to delete found in the SPEF")
        print("FAIL names self-test")
        return 1
    net = names.get(victim.group(1), victim.group(1))
    work = Path(args.work) / "self-test"
    work.mkdir(parents=True, exist_ok=True)
    damaged_spef = work / Path(spef).name
    damaged_spef.write_text(text[:victim.start()] + text[victim.end():])
    damaged_sdc = work / Path(sdc).name
    damaged_sdc.write_text(Path(sdc).read_text() + "set_input_delay 0 -clock [get_clocks {fe_clk}] [get_ports {in_spare}]\n")
    missed = 0
    for label, spef_file, sdc_file, expect in (
            (f"SPEF without net {net}", damaged_spef, sdc, "loaded nets without parasitics"),
            ("SDC naming port in_spare", spef, damaged_sdc, "in_spare")):
        sub = argparse.Namespace(**{**vars(args), "spef": [str(spef_file)], "sdc": [str(sdc_file)],
                                    "work": str(work / re.sub(r"\W+", "_", label))})
        Path(sub.work).mkdir(parents=True, exist_ok=True)
        log = Path(sub.work) / f"{Path(spef_file).stem}.{Path(sdc_file).stem}.log"
        code = run_session(args.timer, args.cell, args.netlist, str(spef_file), str(sdc_file), log)
        _, misses, _ = judge(log, code)
        hit = [m for m in misses if expect in m]
        if hit:
            print(f"self-test: '{label}' fails as it should: {hit[0]}")
        else:
            print(f"self-test: '{label}' was not found (misses: {misses[:3]})")
            missed += 1
    print(f"{'FAIL' if missed else 'PASS'} names self-test")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Read the netlist, SPEF and SDC views together in the open timer.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True, help="module of the netlist")
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default=tempfile.mkdtemp())
    parser.add_argument("--show", type=int, default=8, help="misses printed for each session")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        return 1 if check(args) else 0
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"MISS {error}")
        print("FAIL names")
        return 1


if __name__ == "__main__":
    sys.exit(main())
