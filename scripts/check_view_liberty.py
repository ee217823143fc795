#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("view_timing.tcl")
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
UNCONSTRAINED = 1e20
# The model may differ from the block by at most 6 ps in any figure: half of the 12 ps hold margin
# that the flow repairs to, so that the other half stays for the parent's own wiring at the edge.
TOLERANCE_PS = 6.0
# The self-test's damage is a fixed multiple of the tolerance: a scale factor falls within it
# wherever the requirement is small (in_data[0] needs 53 ps of setup at SS).
DAMAGE_PS = 5 * TOLERANCE_PS
KINDS = [
    ("setup", "input setup requirement"),
    ("hold", "input hold requirement"),
    ("late", "clock to output, late"),
    ("early", "clock to output, early"),
    ("tree_late", "clock insertion, late"),
    ("tree_early", "clock insertion, early"),
]


class ViewError(Exception):
    pass


def read_constraints(sdc):
    """Clock periods, the clock of each port budget, and the lines that a parent takes over."""
    periods = {}
    port_clock = {}
    parent = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{sdc}:{number}: clock not parsed: {line.strip()}")
            periods[match.group(1)] = float(match.group(2))
            parent.append(line)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$", line.strip())
            if not match:
                raise ViewError(f"{sdc}:{number}: port budget not parsed: {line.strip()}")
            clock, port = match.groups()
            if port_clock.get(port, clock) != clock:
                raise ViewError(f"{sdc}:{number}: {port} has budgets on {port_clock[port]} and {clock}")
            port_clock[port] = clock
        elif words[0] in ("set_load", "set_case_analysis"):
            parent.append(line)
        elif words[0] == "set_timing_derate" and "[" not in line:
            parent.append(line)
    if not periods or not port_clock:
        raise ViewError(f"{sdc}: no clocks or no port budgets")
    unknown = sorted(set(port_clock.values()) - set(periods))
    if unknown:
        raise ViewError(f"{sdc}: budgets on undefined clocks {unknown}")
    return periods, port_clock, parent


def write_parent(netlist, path):
    """A parent that holds one engine, every port wired to a port of its own name."""
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+fde_engine\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ViewError(f"{netlist}: no module fde_engine")
    ports = [p.strip() for p in match.group(1).split(",")]
    lines = [f"module fde_parent ({', '.join(ports)});"]
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
            declared.append(name)
    if sorted(declared) != sorted(ports):
        raise ViewError(f"{netlist}: port list and declarations differ")
    lines.append("  fde_engine u_engine (" + ", ".join(f".{p}({p})" for p in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_session(args, side, corner, lib, log, work):
    views = Path(args.views)
    env = {**os.environ, "VIEW_SIDE": side, "VIEW_TAG": TAGS[corner], "VIEW_PORTS": str(work / "ports.txt"),
           "VIEW_SLEWS": " ".join(str(s) for s in args.slews)}
    if side == "block":
        env.update(VIEW_NETLIST=str(views / "fde_engine.v"), VIEW_SPEF=str(views / f"fde_engine.{corner}.spef"),
                   VIEW_SDC=str(views / "fde_engine.func.resolved.sdc"))
    else:
        env.update(VIEW_NETLIST=str(work / "parent.v"), VIEW_SDC=str(work / "parent.sdc"), VIEW_LIB=str(lib))
    with open(log, "w") as out:
        code = subprocess.run([args.timer, "-no_init", "-exit", str(SCRIPT)], stdout=out, stderr=subprocess.STDOUT,
                              env=env, timeout=3600).returncode
    return code


def read_figures(log, code, constraints):
    """Figures of one session by slew: {slew: {(kind, object): value}}."""
    text = Path(log).read_text()
    nominal = "\nNOMINAL " in text
    if code != 0 or "STEP done" not in text:
        tail = [l for l in text.splitlines() if l.startswith(("Error", "Warning"))][-3:]
        raise ViewError(f"{log}: the session failed (exit {code}) {tail}")
    periods, port_clock = constraints
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            _, slew, name, direction, late, early = words
            table = figures.setdefault(float(slew), {})
            late, early = float(late), float(early)
            period = periods[port_clock[name]]
            if direction == "input":
                table[("setup", name)] = period - late if abs(late) < UNCONSTRAINED else None
                table[("hold", name)] = -early if abs(early) < UNCONSTRAINED else None
            else:
                table[("late", name)] = period - late if abs(late) < UNCONSTRAINED else None
                table[("early", name)] = early if abs(early) < UNCONSTRAINED else None
        elif words[:1] in (["CLOCK"], ["NOMINAL"]):
            label, slew, name, early, late, _ = words
            table = figures.setdefault(float(slew), {})
            prefix = "tree" if label == "NOMINAL" or not nominal else "derated"
            table[(f"{prefix}_early", name)] = float(early)
            table[(f"{prefix}_late", name)] = float(late)
    if not figures:
        raise ViewError(f"{log}: no figures")
    return figures


def compare(block, model):
    """Worst difference (model minus block) of each kind, and the misses."""
    worst = {}
    misses = []
    for slew in sorted(block):
        if slew not in model:
            misses.append(f"slew {slew:g} ps: the parent gave no figures")
            continue
        for key, value in sorted(block[slew].items()):
            kind, name = key
            if kind.startswith("derated"):
                continue
            other = model[slew].get(key)
            if value is None:
                misses.append(f"slew {slew:g} ps: {name} has no {kind} figure in the block")
                continue
            if other is None:
                misses.append(f"slew {slew:g} ps: {name} has no {kind} figure in the parent "
                              "(no arc, or none that the timer reports)")
                continue
            difference = other - value
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, name, slew, value, other)
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"slew {slew:g} ps: {name} {kind} {other:.2f} ps in the parent, {value:.2f} ps in the block "
                              f"({difference:+.2f})")
    for kind, _ in KINDS:
        if kind not in worst:
            misses.append(f"no {kind} figure compared")
    return worst, misses


def interpolate(index, values, x):
    """Linear look-up in a one-dimensional table, held at its ends."""
    if x <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


def tree_tables(lib, clock, slew):
    """Early and late insertion of one clock from the view's clock-tree tables (rising edge).

    A parent's tree builder reads these tables. The open timer reports a model's internal latency
    only at a clock that launches an output, so a clock that launches none (core_clk) is read
    here instead."""
    text = Path(lib).read_text()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index and "input_net_transition" in match.group(2):
            templates[match.group(1)] = [float(v) for v in index.group(1).split(",")]
    at = text.find(f'pin("{clock}")')
    if at < 0:
        raise ViewError(f"{lib}: no pin {clock}")
    _, end = liberty_groups(text, at)
    body = text[at:end]
    found = {}
    for match in re.finditer(r"timing\(\) \{", body):
        _, close = liberty_groups(body, match.start())
        group = body[match.start():close]
        kind = re.search(r"timing_type : (\w+);", group)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', group)
        if not rise or rise.group(1) not in templates:
            raise ViewError(f"{lib}: {clock} {kind.group(1)} table not parsed")
        values = [float(v) for v in rise.group(2).split(",")]
        found[kind.group(1)] = interpolate(templates[rise.group(1)], values, slew)
    if len(found) != 2:
        return None
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def fill_trees(block, model, lib, sources):
    """Insertion figures that the parent's timer left out, from the view's clock-tree tables."""
    for slew, table in block.items():
        for kind, clock in [key for key in table if key[0] == "tree_late"]:
            parent = model.setdefault(slew, {})
            if parent.get(("tree_late", clock)) is not None and parent.get(("tree_early", clock)) is not None:
                continue
            tree = tree_tables(lib, clock, slew)
            if tree is None:
                continue
            parent[("tree_early", clock)], parent[("tree_late", clock)] = tree
            sources.add(clock)


def prepare(args, work):
    periods, port_clock, parent = read_constraints(Path(args.views) / "fde_engine.func.resolved.sdc")

    # The block bounds each asynchronous reset by a maximum delay to its synchronizers, while the
    # model gives the port recovery arcs, so the two are not compared.
    missing = sorted(set(args.asynchronous) - set(port_clock))
    if missing:
        raise ViewError(f"asynchronous ports without an arrival in the constraints: {' '.join(missing)}")
    for port in args.asynchronous:
        del port_clock[port]
    work.mkdir(parents=True, exist_ok=True)
    (work / "ports.txt").write_text("".join(f"{p} {c}\n" for p, c in sorted(port_clock.items())))
    (work / "parent.sdc").write_text("\n".join(parent) + "\n")
    write_parent(Path(args.views) / "fde_engine.v", work / "parent.v")
    return periods, port_clock


def run(args, work, corners, libs):
    """Block and parent sessions of each corner, as many at a time as the jobs allow."""
    jobs = []
    for corner in corners:
        jobs.append(("block", corner, None, work / f"block.{corner}.log"))
        jobs.append(("parent", corner, libs[corner], work / f"parent.{corner}.log"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(lambda job: run_session(args, job[0], job[1], job[2], job[3], work), jobs))
    return jobs, codes


def check(args):
    work = Path(args.work)
    constraints = prepare(args, work)
    libs = {c: Path(args.views) / f"fde_engine.{c}.lib" for c in args.corners}
    jobs, codes = run(args, work, args.corners, libs)
    results = {(side, corner): (log, code) for (side, corner, _, log), code in zip(jobs, codes)}
    failed = 0
    print(f"tolerance {TOLERANCE_PS:g} ps, input slews {' '.join(f'{s:g}' for s in args.slews)} ps, "
          f"{len(constraints[1])} ports compared, not compared: {' '.join(args.asynchronous) or 'none'}")
    for corner in args.corners:
        try:
            block = read_figures(*results[("block", corner)], constraints)
            model = read_figures(*results[("parent", corner)], constraints)
            from_tables = set()
            fill_trees(block, model, libs[corner], from_tables)
            worst, misses = compare(block, model)
        except ViewError as error:
            block, model, worst, misses, from_tables = {}, {}, {}, [str(error)], set()
        print(f"corner {corner} ({TAGS[corner]})")
        for kind, label in KINDS:
            if kind in worst:
                difference, name, slew, value, other = worst[kind]
                print(f"  {label:26} worst {difference:+7.2f} ps at {name} (slew {slew:g}): block {value:8.2f}, views {other:8.2f}")
        for slew in sorted(block)[:1]:
            for clock in sorted({n for k, n in block[slew] if k == "tree_late"}):
                derated = (block[slew].get(("derated_early", clock)), block[slew].get(("derated_late", clock)))
                views = (model.get(slew, {}).get(("tree_early", clock)), model.get(slew, {}).get(("tree_late", clock)))
                print(f"  insertion {clock} (slew {slew:g}): block {block[slew][('tree_early', clock)]:.2f} to "
                      f"{block[slew][('tree_late', clock)]:.2f} ps, with derates {derated[0]:.2f} to {derated[1]:.2f}, views "
                      + (f"{views[0]:.2f} to {views[1]:.2f}" if None not in views else "none"))
        for clock in sorted(from_tables):
            print(f"  insertion {clock}: the timer reports none from the model, so it is read from the view's clock-tree tables")
        for miss in misses[:args.show]:
            print(f"  MISS {miss}")
        if len(misses) > args.show:
            print(f"  MISS ... {len(misses) - args.show} more")
        print(f"  {'FAIL' if misses else 'PASS'} {corner}: {len(misses)} misses")
        failed += bool(misses)
    print(f"{'FAIL' if failed else 'PASS'} Liberty: {len(args.corners) - failed} of {len(args.corners)} corners within {TOLERANCE_PS:g} ps")
    return failed


def liberty_groups(text, start):
    """Span of the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening, position + 1
    raise ViewError("unbalanced braces in the Liberty")


def damage(text, pin, timing_type, action):
    """The Liberty with the timing groups of one type on one pin raised by DAMAGE_PS or removed."""
    at = text.index(f'pin("{pin}")')
    _, end = liberty_groups(text, at)
    body = text[at:end]
    pieces = []
    cursor = 0
    hits = 0
    for match in re.finditer(r"timing\(\) \{", body):
        if match.start() < cursor:
            continue
        _, close = liberty_groups(body, match.start())
        group = body[match.start():close]
        if f"timing_type : {timing_type};" in group:
            hits += 1
            pieces.append(body[cursor:match.start()])
            if action == "raise":
                pieces.append(re.sub(r"values\((.*?)\);", lambda m: "values(" + re.sub(
                    r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", lambda n: f"{float(n.group(0)) + DAMAGE_PS:.4f}", m.group(1)) + ");",
                    group, flags=re.S))
            cursor = close
    pieces.append(body[cursor:])
    if not hits:
        raise ViewError(f"no {timing_type} group on {pin}")
    return text[:at] + "".join(pieces) + text[end:]


def self_test(args):
    """At the slow corner, views with one input's setup or the core clock's tree raised by DAMAGE_PS, or an output's arcs removed, must fail there."""
    work = Path(args.work) / "self-test"
    constraints = prepare(args, work)
    corner = "slow"
    lib = Path(args.views) / f"fde_engine.{corner}.lib"
    text = lib.read_text()
    ports = constraints[1]
    data_in = "in_data[0]" if "in_data[0]" in ports else next(p for p in sorted(ports) if p.startswith("in_"))
    data_out = "out_data[0]" if "out_data[0]" in ports else next(p for p in sorted(ports) if p.startswith("out_"))
    cases = [
        (f"setup of {data_in} raised by {DAMAGE_PS:g} ps", damage(text, data_in, "setup_rising", "raise"), data_in, "setup"),
        (f"clock-to-output arcs of {data_out} removed", damage(text, data_out, "rising_edge", "remove"), data_out, "late"),
        (f"core_clk clock-tree table raised by {DAMAGE_PS:g} ps", damage(text, "core_clk", "max_clock_tree_path", "raise"),
         "core_clk", "tree_late"),
    ]
    block_log = work / f"block.{corner}.log"
    code = run_session(args, "block", corner, None, block_log, work)
    block = read_figures(block_log, code, constraints)
    missed = 0
    for number, (label, bad, name, kind) in enumerate(cases):
        path = work / f"damaged{number}.{corner}.lib"
        path.write_text(bad)
        log = work / f"parent.damaged{number}.log"
        model = read_figures(log, run_session(args, "parent", corner, path, log, work), constraints)
        fill_trees(block, model, path, set())
        _, misses = compare(block, model)
        hit = [m for m in misses if f" {name} {kind}" in m or f" {name} has no {kind}" in m]
        if hit:
            print(f"self-test: '{label}' fails as it should: {hit[0]}")
        else:
            print(f"self-test: '{label}' was not found")
            missed += 1
    print(f"{'FAIL' if missed else 'PASS'} Liberty self-test")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Time the Liberty views in a parent against the block's own timing.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(TAGS))
    parser.add_argument("--slews", nargs="+", type=float, default=[0.0, 30.0], help="input and clock slews, ps")
    parser.add_argument("--asynchronous", nargs="*", default=[], help="asynchronous reset ports, not compared")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default=tempfile.mkdtemp())
    parser.add_argument("--show", type=int, default=8, help="misses printed for each corner")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        return 1 if check(args) else 0
    except (ViewError, OSError, ValueError, KeyError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"MISS {error}")
        print("FAIL Liberty")
        return 1


if __name__ == "__main__":
    sys.exit(main())
