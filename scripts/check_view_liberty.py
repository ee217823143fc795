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
PORT_KINDS = KINDS[:4]
TEST_CLOCK = "scan_clk"
MODES = ("func", "shift", "capture")
TEST_MODES = MODES[1:]
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
TABLES = {"tree_early": "min_clock_tree_path", "tree_late": "max_clock_tree_path"}
# The block's session in a test mode follows each root mux's tree from its output to the register
# clock pins through buffers, inverters and the clock gate. The timer counts no macro's write
# clock (wclk) as a register clock, and neither does the model, so those pins are counted apart.
# Any other load on a register stops the session, since a clock tree must not have one.
SHIFT_TREES = r"""
source $::env(VIEW_SCRIPT)

# SINKS
set sinks {}
set sink_cells {}
foreach pin [all_registers -clock [get_clocks $::env(VIEW_TEST_CLOCK)] -clock_pins] {
  dict set sinks [get_full_name $pin] 1
  dict set sink_cells [get_full_name [get_cells -of_objects $pin]] 1
}

proc loads {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"
}

# TEST CLOCK NETS
set test_nets {}
set queue [get_pins -of_objects [get_nets $::env(VIEW_TEST_CLOCK)] -filter "direction==input"]
while {[llength $queue]} {
  set queue [lassign $queue pin]
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction==input"]] != 1} continue
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    dict set test_nets [get_full_name [get_nets -of_objects $output]] 1
    lappend queue {*}[loads $output]
  }
}

# ROOT MUXES
set roots {}
foreach port $::env(VIEW_TREE_ROOTS) {
  set net [get_nets $port]
  while 1 {
    set cells [lsort -unique [lmap pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      get_full_name [get_cells -of_objects $pin]}]]
    if {[llength $cells] != 1} {
      error "$port reaches [llength $cells] cells ahead of its root mux"
    }
    set cell [get_cells $cells]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] > 1} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
  set selected [lmap pin $inputs {dict exists $test_nets [get_full_name [get_nets -of_objects $pin]]}]
  if {[lsearch $selected 1] < 0} {
    error "the root mux [get_full_name $cell] of $port has no input from $::env(VIEW_TEST_CLOCK)"
  }
  dict set roots $port $cell
}

# TREES
set trees {}
set others {}
dict for {port mux} $roots {
  set found {}
  set apart {}
  set seen {}
  set queue [get_pins -of_objects $mux -filter "direction==output"]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach load [loads $pin] {
      set name [get_full_name $load]
      if {[dict exists $sinks $name]} {
        lappend found $load
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[dict exists $sink_cells [get_full_name $cell]]} {
        set lib_pin [get_lib_pins */[get_property $cell ref_name]/[get_property $load lib_pin_name]]
        if {![get_property $lib_pin is_clock]} {
          error "the tree of $port reaches $name, which is no clock pin"
        }
        lappend apart $load
        continue
      }
      if {[dict exists $seen [get_full_name $cell]]} continue
      dict set seen [get_full_name $cell] 1
      lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
  }
  dict set trees $port $found
  dict set others $port $apart
}

# FIGURES BY TREE
foreach slew $::env(VIEW_SLEWS) {
  set_input_transition $slew [all_inputs]
  dict for {port found} $trees {
    set apart [dict get $others $port]
    set apart_late [expr {[llength $apart] ? [tcl::mathfunc::max {*}[lmap pin $apart {get_property $pin arrival_max_rise}]] : "none"}]
    if {![llength $found]} {
      puts "TREE $slew $port [get_full_name [dict get $roots $port]] none none 0 [llength $apart] $apart_late"
      continue
    }
    set late [tcl::mathfunc::max {*}[lmap pin $found {get_property $pin arrival_max_rise}]]
    set early [tcl::mathfunc::min {*}[lmap pin $found {get_property $pin arrival_min_rise}]]
    puts "TREE $slew $port [get_full_name [dict get $roots $port]] $early $late [llength $found] [llength $apart] $apart_late"
  }
}
puts "TREES done"
"""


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


def sdc_commands(sdc):
    """The commands of a written SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in Path(sdc).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        commands.append(pending + line)
        pending = ""
    return commands


def lift_reset_bounds(sdc, resets, path):
    """The block's constraints less the exceptions from the reset ports, and those exceptions.

    The timing model is written without exceptions that name a -to or -through point, so the reset
    ports' bound to their synchronizers is not in any view. The block is timed without it, as the
    model was written, for the arcs that the view does carry."""
    kept = []
    lifted = []
    for command in sdc_commands(sdc):
        words = command.split()
        if words and words[0] in EXCEPTIONS and "-from" in words:
            start = command.index("-from")
            ends = [command.find(f" {option} ", start) for option in ("-to", "-through")]
            ends = [end for end in ends if end > 0]
            sources = re.findall(r"\[get_(\w+) \{([^}]+)\}\]", command[start:min(ends) if ends else len(command)])
            ports = [name for kind, name in sources if kind == "ports"]
            if ends and set(ports) & set(resets):
                if set(ports) - set(resets) or len(ports) != len(sources):
                    raise ViewError(f"{sdc}: an exception starts at reset ports and at other points: {command[:120]}")
                targets = len(re.findall(r"\[get_\w+ ", command)) - len(sources)
                delay = re.search(r"\s(-?[\d.]+)\s*$", command)
                lifted.append(" ".join(w for w in words[:words.index("-from")] if w != "\\")
                              + (f" {float(delay.group(1)):g}" if words[0].endswith("_delay") and delay else "")
                              + f" from {' '.join(sorted(ports))} to {targets} points")
                continue
        kept.append(command)
    Path(path).write_text("\n".join(kept) + "\n")
    return lifted


def write_parent(netlist, cell, path):
    """A parent that holds one engine, every port wired to a port of its own name."""
    text = Path(netlist).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(cell) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ViewError(f"{netlist}: no module {cell}")
    ports = [p.strip() for p in match.group(1).split(",")]
    lines = [f"module fde_parent ({', '.join(ports)});"]
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
            declared.append(name)
    if sorted(declared) != sorted(ports):
        raise ViewError(f"{netlist}: port list and declarations differ")
    lines.append(f"  {cell} u_engine (" + ", ".join(f".{p}({p})" for p in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_session(args, side, corner, lib, log, work, mode="func"):
    test = mode in TEST_MODES
    env = {**os.environ, "VIEW_CELL": args.cell, "VIEW_SIDE": side, "VIEW_TAG": TAGS[corner],
           "VIEW_PORTS": str(work / f"ports.{mode}.txt"), "VIEW_ARC_PORTS": str(work / "resets.txt"),
           "VIEW_SLEWS": " ".join(str(s) for s in (args.shift_slews if test else args.slews))}
    script = SCRIPT
    if side == "block":
        env.update(VIEW_NETLIST=str(view(args, "v")), VIEW_SPEF=str(view(args, f"{corner}.spef")),
                   VIEW_SDC=str(work / f"block.{mode}.sdc"))
        if test:
            script = work / "test-trees.tcl"
            env.update(VIEW_SCRIPT=str(SCRIPT), VIEW_TEST_CLOCK=TEST_CLOCK,
                       VIEW_TREE_ROOTS=(work / "tree-roots.txt").read_text().strip())
    else:
        env.update(VIEW_NETLIST=str(work / "parent.v"), VIEW_SDC=str(work / f"parent.{mode}.sdc"), VIEW_LIB=str(lib))
    with open(log, "w") as out:
        code = subprocess.run([args.timer, "-no_init", "-exit", str(script)], stdout=out, stderr=subprocess.STDOUT,
                              env=env, timeout=3600).returncode
    return code


def figure(value, offset=None):
    """A slack as a requirement (offset minus slack) or as it is, None where unconstrained."""
    value = float(value)
    if abs(value) >= UNCONSTRAINED:
        return None
    return value if offset is None else offset - value


def read_figures(log, code, constraints, empty=False):
    """Figures of one session by slew: {slew: {(kind, object): value}}, where empty allows none.

    A reset port is named with the clock of its arc, such as 'fe_rst_n (core_clk)'."""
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
            period = periods[port_clock[name]]
            if direction == "input":
                table[("setup", name)] = figure(late, period)
                table[("hold", name)] = figure(early, 0.0)
            else:
                table[("late", name)] = figure(late, period)
                table[("early", name)] = figure(early)
        elif words[:1] == ["ARC"]:
            _, slew, port, clock, late, early = words
            table = figures.setdefault(float(slew), {})
            table[("setup", f"{port} ({clock})")] = figure(late, periods[clock])
            table[("hold", f"{port} ({clock})")] = figure(early, 0.0)
        elif words[:1] in (["CLOCK"], ["NOMINAL"]):
            label, slew, name, early, late, _ = words
            table = figures.setdefault(float(slew), {})
            prefix = "tree" if label == "NOMINAL" or not nominal else "derated"
            table[(f"{prefix}_early", name)] = float(early)
            table[(f"{prefix}_late", name)] = float(late)
    if not figures and not empty:
        raise ViewError(f"{log}: no figures")
    return figures


def compare(block, model, resets, kinds=KINDS, mode="func"):
    """Worst difference (model minus block) of each kind, the misses, and the arcs on neither side.

    The reset ports' arcs have worst figures of their own, and each reset port must have a setup
    and a hold arc compared against some clock."""
    wanted = {kind for kind, _ in kinds}
    worst = {}
    misses = []
    neither = set()
    compared = set()
    for slew in sorted(block):
        if slew not in model:
            misses.append(f"{mode}: slew {slew:g} ps: the parent gave no figures")
            continue
        for key, value in sorted(block[slew].items()):
            kind, name = key
            if kind not in wanted:
                continue
            other = model[slew].get(key)
            if value is None and other is None:
                neither.add(name)
                continue
            if value is None:
                misses.append(f"{mode}: slew {slew:g} ps: {name} has no {kind} figure in the block, "
                              f"{other:.2f} ps in the parent")
                continue
            if other is None:
                misses.append(f"{mode}: slew {slew:g} ps: {name} has no {kind} figure in the parent "
                              "(no arc, or none that the timer reports)")
                continue
            difference = other - value
            group = f"reset_{kind}" if " (" in name else kind
            compared.add((name.split(" (")[0], kind))
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, name, slew, value, other)
            if abs(difference) > TOLERANCE_PS:
                misses.append(f"{mode}: slew {slew:g} ps: {name} {kind} {other:.2f} ps in the parent, "
                              f"{value:.2f} ps in the block ({difference:+.2f})")
    for kind, _ in kinds:
        if kind not in worst:
            misses.append(f"{mode}: no {kind} figure compared")
    for port in resets:
        for kind in ("setup", "hold"):
            if (port, kind) not in compared:
                misses.append(f"{mode}: reset port {port} has no {kind} figure compared against any clock")
    return worst, misses, neither


def interpolate(index, values, x):
    """Linear look-up in a one-dimensional table, held at its ends."""
    if x <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


def clock_tables(lib, clock, slew):
    """The view's clock-tree tables of one clock pin at one slew, rising edge, by timing type."""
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
    return found


def tree_tables(lib, clock, slew):
    """Early and late insertion of one clock from the view's clock-tree tables.

    A parent's tree builder reads these tables. The open timer reports a model's internal latency
    only at a clock that launches an output, so a clock that launches none (core_clk) is read
    here instead."""
    found = clock_tables(lib, clock, slew)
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


def shift_parent(sdc):
    """The shift constraints that a parent takes over: the test clock, loads, port constants, derates."""
    lines = []
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock" or words[0] == "set_load":
            lines.append(line)
        elif words[0] == "set_case_analysis" and "[get_ports " in line:
            lines.append(line)
        elif words[0] == "set_timing_derate" and "[" not in line:
            lines.append(line)
    if not any(re.match(rf"create_clock -name {TEST_CLOCK} ", line) for line in lines):
        raise ViewError(f"{sdc}: no clock {TEST_CLOCK}")
    return "\n".join(lines) + "\n"


def read_trees(log):
    """Insertion behind each root mux and the count of all sinks, by slew, from the block's shift session."""
    text = Path(log).read_text()
    if "\nTREES done" not in text:
        tail = [l for l in text.splitlines() if l.startswith(("Error", "Warning"))][-3:]
        raise ViewError(f"{log}: the trees of {TEST_CLOCK} were not followed {tail}")
    trees = {}
    totals = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["TREE"]:
            _, slew, root, mux, early, late, count, apart, apart_late = words
            figures = (None, None) if early == "none" else (float(early), float(late))
            apart_late = None if apart_late == "none" else float(apart_late)
            trees.setdefault(float(slew), {})[root] = (mux, *figures, int(count), int(apart), apart_late)
        elif words[:1] == ["NOMINAL"] and words[2] == TEST_CLOCK:
            totals[float(words[1])] = int(words[5])
    return trees, totals


def compare_shift(block, trees, totals, timer, lib, roots, mode="shift"):
    """Misses of the view's test-clock tables against the block's insertion in a test mode."""
    misses = []
    for slew in sorted(block):
        early = block[slew].get(("tree_early", TEST_CLOCK))
        late = block[slew].get(("tree_late", TEST_CLOCK))
        if early is None or late is None:
            misses.append(f"slew {slew:g} ps: the block gave no {TEST_CLOCK} insertion in {mode}")
            continue
        tables = clock_tables(lib, TEST_CLOCK, slew)
        for kind, value in (("tree_early", early), ("tree_late", late)):
            view = tables.get(TABLES[kind])
            if view is None:
                misses.append(f"slew {slew:g} ps: {TEST_CLOCK} has no {kind} table ({TABLES[kind]}) in the view")
            elif abs(view - value) > TOLERANCE_PS:
                misses.append(f"slew {slew:g} ps: {TEST_CLOCK} {kind} {view:.2f} ps in the view's table, "
                              f"{value:.2f} ps in the block ({view - value:+.2f})")
            heard = timer.get(slew, {}).get((kind, TEST_CLOCK))
            if heard is not None and abs(heard - value) > TOLERANCE_PS:
                misses.append(f"slew {slew:g} ps: {TEST_CLOCK} {kind} {heard:.2f} ps in the parent's timer, "
                              f"{value:.2f} ps in the block ({heard - value:+.2f})")

        # The trees must hold every sink, so that the earliest and latest of them are those above.
        found = trees.get(slew, {})
        empty = [root for root in roots if found.get(root, (None, None))[1] is None]
        if empty:
            misses.append(f"slew {slew:g} ps: no {TEST_CLOCK} sink behind the root mux of {' '.join(empty)}")
            continue
        count = sum(found[root][3] for root in roots)
        if count != totals.get(slew):
            misses.append(f"slew {slew:g} ps: the trees hold {count} of {totals.get(slew)} {TEST_CLOCK} sinks")
        if abs(min(found[root][1] for root in roots) - early) > 1e-3 or \
                abs(max(found[root][2] for root in roots) - late) > 1e-3:
            misses.append(f"slew {slew:g} ps: the trees' earliest and latest sinks differ from those of {TEST_CLOCK}")
    if not block:
        misses.append(f"no {TEST_CLOCK} insertion compared")
    return [f"{mode}: {miss}" for miss in misses]


def prepare(args, work):
    """Each mode's ports, the parent's constraints and the block's constraints without the reset bounds."""
    work.mkdir(parents=True, exist_ok=True)
    constraints = {}
    lifted = {}
    for mode in MODES:
        sdc = view(args, f"{mode}.resolved.sdc")
        periods, port_clock, parent = read_constraints(sdc)

        # The reset ports are timed against each clock apart, from an arrival at that clock.
        missing = sorted(set(args.resets) - set(port_clock))
        if missing:
            raise ViewError(f"{sdc}: reset ports without an arrival: {' '.join(missing)}")
        for port in args.resets:
            del port_clock[port]
        (work / f"ports.{mode}.txt").write_text("".join(f"{p} {c}\n" for p, c in sorted(port_clock.items())))
        (work / f"parent.{mode}.sdc").write_text("\n".join(parent) + "\n" if mode == "func" else shift_parent(sdc))
        lifted[mode] = lift_reset_bounds(sdc, args.resets, work / f"block.{mode}.sdc")
        constraints[mode] = (periods, port_clock)
    (work / "resets.txt").write_text("".join(f"{p}\n" for p in args.resets))
    write_parent(view(args, "v"), args.cell, work / "parent.v")

    # TEST MODES
    # The trees are named by the functional clock port at their root mux.
    roots = re.findall(r"^create_clock -name \S+ -period \S+ \[get_ports \{(\S+)\}\]",
                       view(args, "func.resolved.sdc").read_text(), re.M)
    (work / "tree-roots.txt").write_text(" ".join(roots) + "\n")
    (work / "test-trees.tcl").write_text(SHIFT_TREES)
    return constraints, lifted


def run(args, work, jobs):
    """Sessions (side, corner, Liberty, log, mode), as many at a time as the jobs allow."""
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda job: run_session(args, *job[:4], work, job[4]), jobs))


def stray_arcs(lib, timed, mode):
    """Misses for the view's pins that carry timing arcs but are neither timed here nor a clock.

    A port without a budget in a mode is a constant there (scan_en in capture), so its view must
    have no arc on it."""
    text = Path(lib).read_text()
    misses = []
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if name in timed:
            continue
        _, end = liberty_groups(text, match.start())
        count = len(re.findall(r"timing\(\) \{", text[match.start():end]))
        if count:
            misses.append(f"{mode}: {name} arcs in the view ({count}), but the {mode} constraints give it no budget")
    return misses


def view(args, suffix):
    return Path(args.views) / f"{args.cell}.{suffix}"


def view_lib(args, corner, mode):
    return view(args, f"{corner}.lib" if mode == "func" else f"{corner}.{mode}.lib")


def port_figures(figures):
    kinds = {kind for kind, _ in PORT_KINDS}
    return {slew: {key: value for key, value in table.items() if key[0] in kinds} for slew, table in figures.items()}


def read_test(block_run, parent_run, constraints, resets, lib, roots, mode):
    """A test mode at one corner: the port arcs, the test-clock insertion, and the misses."""
    block = read_figures(*block_run, constraints)
    trees, totals = read_trees(block_run[0])
    timer = read_figures(*parent_run, constraints, empty=True)
    nominal = {slew: {key: value for key, value in table.items() if key[0] in TABLES}
               for slew, table in block.items()}
    worst, misses, neither = compare(port_figures(block), port_figures(timer), resets, PORT_KINDS, mode)
    misses += compare_shift(nominal, trees, totals, timer, lib, roots, mode)
    for slew, table in nominal.items():
        tables = clock_tables(lib, TEST_CLOCK, slew)
        for kind, value in table.items():
            view = tables.get(TABLES[kind[0]])
            if view is not None and (kind[0] not in worst or abs(view - value) > abs(worst[kind[0]][0])):
                worst[kind[0]] = (view - value, TEST_CLOCK, slew, value, view)
    misses += stray_arcs(lib, set(constraints[1]) | set(resets) | set(roots) | {TEST_CLOCK}, mode)
    return block, trees, timer, worst, misses, neither


def print_worst(mode, worst):
    resets = [(f"reset_{kind}", f"reset {label.replace('input ', '')}") for kind, label in KINDS[:2]]
    for kind, label in KINDS[:2] + resets + KINDS[2:]:
        if kind in worst:
            difference, name, slew, value, other = worst[kind]
            print(f"  {mode:7} {label:26} worst {difference:+7.2f} ps at {name} (slew {slew:g}): "
                  f"block {value:8.2f}, views {other:8.2f}")


def print_shift(block, trees, timer, lib, mode):
    for slew in sorted(block):
        figures = block[slew]
        if ("tree_late", TEST_CLOCK) not in figures:
            continue
        tables = clock_tables(lib, TEST_CLOCK, slew)
        view = [tables.get(TABLES[kind]) for kind in ("tree_early", "tree_late")]
        heard = [timer.get(slew, {}).get((kind, TEST_CLOCK)) for kind in ("tree_early", "tree_late")]
        print(f"  {mode} {TEST_CLOCK} (slew {slew:g}): block {figures[('tree_early', TEST_CLOCK)]:.2f} to "
              f"{figures[('tree_late', TEST_CLOCK)]:.2f} ps, with derates {figures[('derated_early', TEST_CLOCK)]:.2f} to "
              f"{figures[('derated_late', TEST_CLOCK)]:.2f}, view tables "
              + " to ".join("none" if v is None else f"{v:.2f}" for v in view) + ", parent's timer "
              + ("none" if None in heard else f"{heard[0]:.2f} to {heard[1]:.2f}"))
        for root, (mux, early, late, count, apart, apart_late) in sorted(trees.get(slew, {}).items()):
            span = "none" if early is None else f"{early:.2f} to {late:.2f} ps"
            print(f"    tree {root} (root mux {mux}, {count} sinks): {span}"
                  + (f"; {apart} write clocks apart, latest {apart_late:.2f} ps" if apart else ""))


def check(args):
    work = Path(args.work)
    constraints, lifted = prepare(args, work)
    roots = (work / "tree-roots.txt").read_text().split()
    jobs = []
    for corner in args.corners:
        for mode in MODES:
            jobs.append(("block", corner, None, work / f"block.{corner}.{mode}.log", mode))
            jobs.append(("parent", corner, view_lib(args, corner, mode), work / f"parent.{corner}.{mode}.log", mode))
    codes = run(args, work, jobs)
    results = {(side, corner, mode): (log, code) for (side, corner, _, log, mode), code in zip(jobs, codes)}
    failed = 0
    print(f"tolerance {TOLERANCE_PS:g} ps, input slews {' '.join(f'{s:g}' for s in args.slews)} ps in func and "
          f"{' '.join(f'{s:g}' for s in args.shift_slews)} ps in {' and '.join(TEST_MODES)}; ports compared: "
          + ", ".join(f"{len(constraints[mode][1])} in {mode}" for mode in MODES)
          + f"; reset ports {' '.join(args.resets) or 'none'} against each clock apart; "
          f"{TEST_CLOCK} trees of {' '.join(roots)}")
    for mode in MODES:
        for bound in lifted[mode]:
            print(f"not in the {mode} views, so lifted from the block: {bound} "
                  "(an exception with a -to point, which the timing model leaves out)")
    for corner in args.corners:
        misses = []
        try:
            lib = view_lib(args, corner, "func")
            block = read_figures(*results[("block", corner, "func")], constraints["func"])
            model = read_figures(*results[("parent", corner, "func")], constraints["func"])
            from_tables = set()
            fill_trees(block, model, lib, from_tables)
            worst, misses, neither = compare(block, model, args.resets)
            misses += stray_arcs(lib, set(constraints["func"][1]) | set(args.resets) | set(roots) | {TEST_CLOCK}, "func")
        except ViewError as error:
            block, model, worst, neither, from_tables = {}, {}, {}, set(), set()
            misses.append(str(error))
        tests = {}
        for mode in TEST_MODES:
            try:
                tests[mode] = read_test(results[("block", corner, mode)], results[("parent", corner, mode)],
                                        constraints[mode], args.resets, view_lib(args, corner, mode), roots, mode)
                misses += tests[mode][4]
            except ViewError as error:
                misses.append(f"{mode}: {error}")
        print(f"corner {corner} ({TAGS[corner]})")
        print_worst("func", worst)
        for mode, test in tests.items():
            print_worst(mode, test[3])
        for slew in sorted(block)[:1]:
            for clock in sorted({n for k, n in block[slew] if k == "tree_late"}):
                derated = (block[slew].get(("derated_early", clock)), block[slew].get(("derated_late", clock)))
                views = (model.get(slew, {}).get(("tree_early", clock)), model.get(slew, {}).get(("tree_late", clock)))
                print(f"  insertion {clock} (slew {slew:g}): block {block[slew][('tree_early', clock)]:.2f} to "
                      f"{block[slew][('tree_late', clock)]:.2f} ps, with derates {derated[0]:.2f} to {derated[1]:.2f}, views "
                      + (f"{views[0]:.2f} to {views[1]:.2f}" if None not in views else "none"))
        for clock in sorted(from_tables):
            print(f"  insertion {clock}: the timer reports none from the model, so it is read from the view's clock-tree tables")
        for mode, test in tests.items():
            print_shift(test[0], test[1], test[2], view_lib(args, corner, mode), mode)
        for mode, names in [("func", neither)] + [(mode, test[5]) for mode, test in tests.items()]:
            if names:
                print(f"  {mode}: no path in the block and no arc in the view: {' '.join(sorted(names))}")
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


def damage(text, pin, timing_type, action, related=None):
    """The Liberty with the timing groups of one type on one pin (and clock) raised by DAMAGE_PS or removed."""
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
        if f"timing_type : {timing_type};" in group and \
                (related is None or re.search(rf'related_pin : "?{re.escape(related)}"?;', group)):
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
    """At the slow corner, damaged copies of the views must fail there, each for its own figure.

    In the functional view, one input's setup, one reset port's hold against one clock or the core
    clock's tree is raised by DAMAGE_PS, or an output's arcs are removed. In the shift view, a scan
    input's setup is raised, a scan output's arcs are removed, the test clock's late table is
    raised or its early table removed, and the shift view is swapped for the typical corner's shift
    view or for the functional view, which holds no test-clock table. In the capture view, an
    output's clock-to-output and a reset port's setup are raised, and the capture view is swapped
    for the shift view, whose scan_en arcs have no place in capture. A reset port loses its setup
    arcs in the shift view, and an exception that starts at a reset port and a data port must stop
    the lifting of the reset bounds."""
    work = Path(args.work) / "self-test"
    constraints, _ = prepare(args, work)
    roots = (work / "tree-roots.txt").read_text().split()
    corner = "slow"
    texts = {mode: view_lib(args, corner, mode).read_text() for mode in MODES}
    ports = constraints["func"][1]
    data_in = "in_data[0]" if "in_data[0]" in ports else next(p for p in sorted(ports) if p.startswith("in_"))
    data_out = "out_data[0]" if "out_data[0]" in ports else next(p for p in sorted(ports) if p.startswith("out_"))
    reset = args.resets[-1]
    cases = [
        (f"setup of {data_in} raised by {DAMAGE_PS:g} ps", "func", damage(texts["func"], data_in, "setup_rising", "raise"),
         data_in, "setup"),
        (f"clock-to-output arcs of {data_out} removed", "func", damage(texts["func"], data_out, "rising_edge", "remove"),
         data_out, "late"),
        (f"core_clk clock-tree table raised by {DAMAGE_PS:g} ps", "func",
         damage(texts["func"], "core_clk", "max_clock_tree_path", "raise"), "core_clk", "tree_late"),
        (f"hold of {reset} against core_clk raised by {DAMAGE_PS:g} ps", "func",
         damage(texts["func"], reset, "hold_rising", "raise", "core_clk"), f"{reset} (core_clk)", "hold"),
        (f"setup of scan_in[0] in the shift view raised by {DAMAGE_PS:g} ps", "shift",
         damage(texts["shift"], "scan_in[0]", "setup_rising", "raise"), "scan_in[0]", "setup"),
        ("clock-to-output arcs of scan_out[0] removed from the shift view", "shift",
         damage(texts["shift"], "scan_out[0]", "rising_edge", "remove"), "scan_out[0]", "late"),
        (f"{TEST_CLOCK} late clock-tree table of the shift view raised by {DAMAGE_PS:g} ps", "shift",
         damage(texts["shift"], TEST_CLOCK, TABLES["tree_late"], "raise"), TEST_CLOCK, "tree_late"),
        (f"{TEST_CLOCK} early clock-tree table of the shift view removed", "shift",
         damage(texts["shift"], TEST_CLOCK, TABLES["tree_early"], "remove"), TEST_CLOCK, "tree_early"),
        ("the typical corner's shift view in place of the slow one", "shift",
         view_lib(args, "typical", "shift").read_text(), TEST_CLOCK, "tree_late"),
        ("the functional view in place of the shift view", "shift", texts["func"], TEST_CLOCK, "tree_late"),
        (f"clock-to-output of {data_out} in the capture view raised by {DAMAGE_PS:g} ps", "capture",
         damage(texts["capture"], data_out, "rising_edge", "raise"), data_out, "late"),
        (f"setup of {reset} in the capture view raised by {DAMAGE_PS:g} ps", "capture",
         damage(texts["capture"], reset, "setup_rising", "raise"), f"{reset} ({TEST_CLOCK})", "setup"),
        ("the shift view in place of the capture view", "capture", texts["shift"], "scan_en", "arcs"),
        (f"setup arcs of {args.resets[0]} removed from the shift view", "shift",
         damage(texts["shift"], args.resets[0], "setup_rising", "remove"), f"reset port {args.resets[0]}", "setup"),
    ]
    sessions = [("block", corner, None, work / f"block.{corner}.{mode}.log", mode) for mode in MODES]
    codes = run(args, work, sessions)
    blocks = {mode: (log, code) for (_, _, _, log, mode), code in zip(sessions, codes)}
    func_block = read_figures(*blocks["func"], constraints["func"])
    damaged = []
    for number, (label, mode, bad, name, kind) in enumerate(cases):
        path = work / f"damaged{number}.{corner}.lib"
        path.write_text(bad)
        damaged.append(("parent", corner, path, work / f"parent.damaged{number}.log", mode))
    codes = run(args, work, damaged)
    missed = 0

    # An exception that starts at a reset port and at another point cannot be lifted alone.
    label = "an exception from a reset port and a data port"
    mixed = work / "mixed.sdc"
    mixed.write_text(f"set_max_delay 300 -from [list [get_ports {{{args.resets[0]}}}] [get_ports {{{data_in}}}]] "
                     "-to [get_cells {u_core_reset.reset_stage1}]\n")
    try:
        lift_reset_bounds(mixed, args.resets, work / "mixed.lifted.sdc")
        print(f"self-test: '{label}' was not found")
        missed += 1
    except ViewError as error:
        print(f"self-test: '{label}' fails as it should: {error}")
    for (label, mode, _, name, kind), (_, _, path, log, _), code in zip(cases, damaged, codes):
        if mode == "func":
            model = read_figures(log, code, constraints[mode])
            fill_trees(func_block, model, path, set())
            _, misses, _ = compare(func_block, model, args.resets)
            misses += stray_arcs(path, set(constraints[mode][1]) | set(args.resets) | set(roots) | {TEST_CLOCK}, mode)
        else:
            misses = read_test(blocks[mode], (log, code), constraints[mode], args.resets, path, roots, mode)[4]
        hit = [m for m in misses if m.startswith(f"{mode}: ") and (f" {name} {kind}" in m or f" {name} has no {kind}" in m)]
        if hit:
            print(f"self-test: '{label}' fails as it should: {hit[0]}")
        else:
            print(f"self-test: '{label}' was not found")
            missed += 1
    print(f"{'FAIL' if missed else 'PASS'} Liberty self-test: {len(cases) + 1 - missed} of {len(cases) + 1} damaged views "
          "and constraints fail")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Time the Liberty views in a parent against the block's own timing.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--cell", required=True, help="cell that the views are named after")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(TAGS))
    parser.add_argument("--slews", nargs="+", type=float, default=[0.0, 30.0], help="input and clock slews, ps")
    parser.add_argument("--shift-slews", nargs="+", type=float, default=[0.0, 10.0, 30.0],
                        help=f"{TEST_CLOCK} slews in shift, ps")
    parser.add_argument("--resets", nargs="*", default=[], help="reset ports, timed against each clock apart")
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
