#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

import unit_map
from own_cells import PHYSICAL, area, read_def, read_lef

POWER_TOLERANCE_MW = 0.01
AREA_TOLERANCE_UM2 = 0.01
CONE_CELLS = 500

# NAMES
# Repair buffers and clock-tree cells are known by the names that the layout gives them, the
# registers by their RTL names.
REPAIR_KINDS = [
    ("rebuffer", r"rebuffer\d+"),
    ("input", r"input\d+"),
    ("output", r"output\d+"),
    ("load_slew", r"load_slew\d+"),
    ("split", r"split\d+"),
]
# Gates made by the repair of timing keep their function, so they are counted with the logic.
REMAP = re.compile(r"remap\d+")
CLOCK_BUFFER = re.compile(r"clkbuf_.*|clkload\d+.*|(core|fe|fec|scan)_clk_port_buffer")
LOCKUP = re.compile(r"scan_lockup_\d+_\d+")
CLOCK_GATE_MASTER = re.compile(r"ICG")
REGISTER_MASTER = unit_map.REGISTER
SCAN_MASTER = re.compile(r"SDF")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)")
SPARE = "spare_"
SYNCHRONIZER = re.compile(r".*\.(sync_stage|reset_stage)[12](\[\d+\])?\$.*")
TREE_PORTS = {"core_clk": "core", "fe_clk": "fe", "fec_clk": "fec", "scan_clk": "scan"}

# Delay lines of the transforms: both halves of every commutator, the stage delays of the DIF
# and DIT butterflies and the flag pipeline, in the forward, error and inverse transforms.
DELAY_LINE = re.compile(r"u_datapath\.u_(fft|efft|ifft)\.(u_comm\d+\.u_(lower|first)|u_stage\d+\.u_(top|a)|u_flags)"
                        r"\.g_stages\.stage_q\[.*")
# Tap read-modify-write: tap copies A and B, the registered reads of both copies and the
# update registers between the copy B read and the write of both copies.
TAP_MACRO = re.compile(r"u_datapath\.u_(bin|lms)\.g_tap\[\d+\]\.u_tap\.u_macro")
TAP_REGISTER = re.compile(r"u_datapath\.(u_bin\.tap_q|u_lms\.w_q|u_lms\.w_new_q|u_lms\.g_half\[\d+\]\.raw_(re|im)_q)"
                          r"\[.*")

HOLD_CLASSES = [
    ("scan_within", "scan hop in shift, within one tree"),
    ("scan_across", "scan hop in shift, across trees"),
    ("delay_line", "transform delay line"),
    ("tap_rmw", "tap read-modify-write"),
    ("macro_input", "macro input"),
    ("crossing", "crossing or synchronizer"),
    ("other", "other"),
]


def fail(message):
    sys.exit(f"breakdown: {message}")


def readable(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    return path


# NETLIST
NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
NET = r"(?:\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01]+)"
DECLARATION = re.compile(rf" (input|output|inout|wire)(?: \[(\d+):(\d+)\])? ({NAME});")
INSTANCE = re.compile(rf" ([A-Za-z_]\w*) ({NAME}) ?\((.*)")
PIN_SCALAR = re.compile(rf"\.(\w+)\(({NET})?\)(,|\);)")
PIN_BUS = re.compile(rf"\.(\w+)\(\{{({NET})(,|\}}\)(,|\);))")
BUS_ITEM = re.compile(rf"({NET})(,|\}}\)(,|\);))")


def plain(name):
    return name[1:-1] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and cells of a flat netlist, each cell as master and [(pin, net)]."""
    ports, cells = {}, {}
    state = "top"
    cell = pin = bits = None
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")

            def unparsed():
                fail(f"{path}:{number}: netlist line not understood: {line[:120]!r}")

            if state == "header":
                if re.fullmatch(rf"    {NAME}(,|\);)", line):
                    state = "body" if line.endswith(");") else "header"
                    continue
                unparsed()
            if state in ("pins", "bus"):
                fragment = line[4:] if line.startswith("    ") else unparsed()
            elif not line.strip() or line.lstrip().startswith("//"):
                continue
            elif state == "top":
                if re.fullmatch(rf"module {NAME} \({NAME}(,|\);)", line):
                    state = "header" if line.endswith(",") else "body"
                    continue
                unparsed()
            elif line == "endmodule":
                state = "end"
                continue
            elif state == "body":
                declaration = DECLARATION.fullmatch(line)
                if declaration:
                    kind, high, low, name = declaration.groups()
                    if kind != "wire":
                        ports[plain(name)] = (kind, int(high) if high else None, int(low) if low else None)
                    continue
                instance = INSTANCE.fullmatch(line)
                if not instance:
                    unparsed()
                master, name, fragment = instance.groups()
                cell = plain(name)
                if cell in cells:
                    fail(f"{path}:{number}: cell {cell} twice")
                cells[cell] = (master, [])
                state = "pins"
            else:
                unparsed()

            # PIN FRAGMENTS
            if state == "pins":
                scalar = PIN_SCALAR.fullmatch(fragment)
                bus = PIN_BUS.fullmatch(fragment)
                if scalar:
                    if scalar.group(2):
                        cells[cell][1].append((scalar.group(1), plain(scalar.group(2))))
                    state = "body" if scalar.group(3) == ");" else "pins"
                elif bus:
                    pin, bits = bus.group(1), [plain(bus.group(2))]
                    end = bus.group(3)
                    if end == ",":
                        state = "bus"
                    else:
                        cells[cell][1].append((pin, bits[0]))
                        state = "body" if end.endswith(");") else "pins"
                else:
                    unparsed()
            elif state == "bus":
                item = BUS_ITEM.fullmatch(fragment)
                if not item:
                    unparsed()
                bits.append(plain(item.group(1)))
                if item.group(2) != ",":
                    width = len(bits)
                    for offset, net in enumerate(bits):
                        cells[cell][1].append((f"{pin}[{width - 1 - offset}]", net))
                    state = "body" if item.group(2).endswith(");") else "pins"
    if state != "end":
        fail(f"{path}: netlist ends before endmodule")
    if not cells:
        fail(f"{path}: no cells read")
    return ports, cells


def read_pin_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(readable(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


class Design:
    def __init__(self, ports, cells, directions, blocks):
        self.cells = cells
        self.blocks = blocks
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(dict)
        for name, (kind, high, low) in ports.items():
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                elif kind == "output":
                    self.sinks[bit].append(("port", bit))
                else:
                    fail(f"port {name} is {kind}, which is not traced")
        for cell, (master, pins) in cells.items():
            if master not in directions:
                fail(f"master {master} of {cell} is in no LEF given")
            for pin, net in pins:
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "INPUT":
                    self.sinks[net].append((cell, pin))
                    self.inputs[cell][pin] = net
                elif direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {cell}/{pin}")
                    self.driver[net] = (cell, pin)
                    self.outputs[cell][pin] = net
                else:
                    fail(f"pin {pin} of {master} ({cell}) has direction {direction}")

    def master(self, cell):
        return self.cells[cell][0]

    def is_buffer(self, cell):
        master = self.master(cell)
        return bool(BUFFER_MASTER.match(master)) and len(self.inputs[cell]) == 1 and len(self.outputs[cell]) == 1

    def is_register(self, cell):
        return bool(REGISTER_MASTER.match(self.master(cell)))

    def is_macro(self, cell):
        return self.master(cell) in self.blocks

    def back(self, net, through):
        """The driver of a net, followed back through the cells that through() accepts."""
        seen = []
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, seen
            cell, pin = driver
            if cell == "port" or not through(cell):
                return driver, seen
            seen.append(cell)
            net = self.input_of(cell)

    def input_of(self, cell):
        if CLOCK_GATE_MASTER.match(self.master(cell)):
            return self.inputs[cell]["CLK"]
        (net,) = self.inputs[cell].values()
        return net

    def forward(self, net):
        """Load pins of a net, followed forward through buffers and inverters."""
        ends, chain, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.sinks[current]:
                if cell != "port" and self.is_buffer(cell):
                    chain.append(cell)
                    pending.extend(self.outputs[cell].values())
                else:
                    ends.append((cell, pin))
        return ends, chain


# CLOCK TREES
class Clocks:
    """Clock root of every clock pin, found by following the clock nets back to a root mux."""

    def __init__(self, design):
        self.design = design
        self.roots = {}
        self.network = set()
        self.muxes = {}
        through = lambda cell: design.is_buffer(cell) or bool(CLOCK_GATE_MASTER.match(design.master(cell)))
        for cell, (master, pins) in design.cells.items():
            for pin, net in pins:
                if self.is_clock_pin(cell, pin):
                    self.roots[(cell, pin)] = self.root_of(net, through)

    def is_clock_pin(self, cell, pin):
        design = self.design
        if pin in design.outputs[cell]:
            return False
        if design.is_register(cell) or CLOCK_GATE_MASTER.match(design.master(cell)):
            return pin == "CLK"
        return design.is_macro(cell) and pin in ("clk", "rclk", "wclk")

    def root_of(self, net, through):
        driver, seen = self.design.back(net, through)
        self.network.update(seen)
        if driver is None:
            return "undriven"
        cell, pin = driver
        if cell == "port":
            return TREE_PORTS.get(pin, f"port {pin}")
        if cell not in self.muxes:
            ports = set()
            for source in self.design.inputs[cell].values():
                start, buffers = self.design.back(source, self.design.is_buffer)
                if start and start[0] == "port" and start[1] in TREE_PORTS:
                    ports.add(start[1])
                    self.network.update(buffers)
            functional = sorted(TREE_PORTS[port] for port in ports if port != "scan_clk")
            self.muxes[cell] = functional[0] if len(functional) == 1 else f"cell {cell}"
        self.network.add(cell)
        return self.muxes[cell]

    def tree(self, cell, pin):
        """Root of the clock that times a pin of a register or macro."""
        if (cell, "CLK") in self.roots:
            return self.roots[(cell, "CLK")]
        if (cell, "clk") in self.roots:
            return self.roots[(cell, "clk")]
        # Two-port macros: read pins start with r, write pins with w.
        clock = {"r": "rclk", "w": "wclk"}.get(pin[:1])
        if clock is None or (cell, clock) not in self.roots:
            fail(f"no clock for pin {pin} of {cell}")
        return self.roots[(cell, clock)]


# CELL CLASSES
def cell_class(design, clocks, cell, hold_name):
    master = design.master(cell)
    if design.is_macro(cell):
        return "macro"
    if cell.startswith(SPARE):
        return "spare_flop" if design.is_register(cell) else "spare_gate"
    if hold_name.fullmatch(cell):
        return "hold"
    for kind, pattern in REPAIR_KINDS:
        if re.fullmatch(pattern, cell):
            return "repair"
    if LOCKUP.fullmatch(cell):
        return "clock_lockup"
    if CLOCK_GATE_MASTER.match(master):
        return "clock_gate"
    if cell in clocks.muxes:
        return "clock_mux"
    if CLOCK_BUFFER.fullmatch(cell) or cell in clocks.network:
        return "clock_buffer"
    if design.is_register(cell):
        if SYNCHRONIZER.fullmatch(cell):
            return "flop_sync"
        return "flop_scan" if SCAN_MASTER.match(master) else "flop_other"
    return "logic"


CLASS_ROWS = [
    ("flops", [("flop_scan", "scan flops"), ("flop_other", "other flops"), ("flop_sync", "synchronizers")]),
    ("clock tree", [("clock_buffer", "buffers and inverters"), ("clock_gate", "clock gates"),
                    ("clock_mux", "root muxes"), ("clock_lockup", "lockup latches")]),
    ("logic by unit (estimate)", None),
    ("repair", [("hold", "hold buffers"), ("repair", "other repair buffers")]),
    ("spares", [("spare_flop", "spare flops"), ("spare_gate", "spare gates and tie cells")]),
]


# POWER INPUTS
def read_power(path):
    rows = {}
    with open(readable(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(expected):
                fail(f"{path}:{number}: {len(row)} fields, {len(expected)} expected")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if row[0] in rows:
                fail(f"{path}:{number}: instance {row[0]} twice")
            rows[row[0]] = (row[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        figures = json.loads(Path(readable(path)).read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "leakage_power_mw", "cell_area_um2"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: figures missing: {' '.join(missing)}")
    return figures


def read_limits(path):
    try:
        limits = tomllib.loads(Path(readable(path)).read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        fail(f"{path}: no [power] macro_mw figures")
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    return fixed, goals


def groups(text, keyword):
    """Name and body of every Liberty group of one keyword, by matching braces."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*([^)\s]+)\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_macro_libs(paths):
    """Energy per rising and falling edge (J) of every clock pin of each macro view."""
    energies = {}
    for path in paths:
        text = Path(readable(path)).read_text()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        if not cell:
            fail(f"{path}: no cell")
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)",
                                                                          text, re.I):
            fail(f"{path}: units other than 1V and 1pf are not read")
        pins = {}
        for pin, body in groups(text, "pin"):
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            edges = {}
            for edge in ("rise_power", "fall_power"):
                values = re.search(rf"{edge}\s*\(\w*\)\s*\{{[^}}]*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
                if not values:
                    fail(f"{path}: clock pin {pin} has no {edge}")
                numbers = {float(value) for value in values.group(1).split(",")}
                if len(numbers) != 1:
                    fail(f"{path}: clock pin {pin} {edge} depends on the slew, which is not read")
                edges[edge] = numbers.pop() * 1e-12
            pins[pin] = (edges["rise_power"], edges["fall_power"])
        if not pins:
            fail(f"{path}: no clock pin with internal power")
        energies[cell.group(1)] = pins
    return energies


def read_activity(path, keys):
    """Toggle rate (per second) of the pins named in keys."""
    wanted = set(keys)
    rates = {}
    line_form = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(readable(path)) as handle:
        for line in handle:
            match = line_form.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                if name in wanted:
                    rates[name] = float(match.group(2))
    missing = sorted(wanted - set(rates))
    if missing:
        fail(f"{path}: no activity for {', '.join(missing[:4])}")
    return rates


# HOLD BUFFERS
class HoldPaths:
    """Start and end points of the path that each hold buffer sits on."""

    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks

    def timed(self, cell):
        return cell == "port" or self.design.is_register(cell) or self.design.is_macro(cell)

    def cone(self, pins, backward):
        """Timing start or end points behind (or beyond) logic, and whether the cone was cut."""
        design = self.design
        found, pending, seen = [], list(pins), set()
        while pending:
            cell, pin = pending.pop()
            if self.timed(cell) or (backward and not design.inputs[cell]):
                found.append((cell, pin))
                continue
            if cell in seen:
                continue
            seen.add(cell)
            if len(seen) > CONE_CELLS:
                return found, True
            if backward:
                pending.extend(design.driver[net] for net in design.inputs[cell].values() if net in design.driver)
            else:
                pending.extend(sink for net in design.outputs[cell].values() for sink in design.sinks[net])
        return found, False

    def describe(self, points, start):
        kinds = set()
        for cell, pin in points:
            if cell == "port":
                kinds.add(("input port " if start else "output port ") + re.sub(r"\[\d+\]$", "", pin))
            elif self.design.is_macro(cell):
                kinds.add("macro")
            elif self.design.is_register(cell):
                kinds.add(f"register {'' if start else pin + ' '}in {unit_map.module_of(cell)}")
            else:
                kinds.add("tie cell")
        return ", ".join(sorted(kinds))

    def mode(self, buffer):
        """The first mode, in the order func, shift, capture, whose hold checks cover the buffer's
        path: func within one tree, shift for scan hops and for paths between two trees into
        registers or macros that check their inputs in shift, and capture for the rest."""
        key, _ = self.classify(buffer)
        if key.startswith("scan"):
            return "shift"
        if len(self.trees) < 2:
            return "func"
        # A scan flop checks its data input only while scan_en is low; every other register and
        # macro input is checked in shift too.
        scan_only = all(cell != "port" and SCAN_MASTER.match(self.design.master(cell)) for cell, _ in self.stops)
        return "capture" if scan_only else "shift"

    def classify(self, buffer):
        design = self.design
        start, _ = design.back(design.input_of(buffer), design.is_buffer)
        ends, _ = design.forward(next(iter(design.outputs[buffer].values())))
        self.ends = ends
        self.trees = set()
        self.stops = []
        if start is None:
            return "other", "undriven input"
        if not ends:
            return "other", "no load"
        start_cell, start_pin = start

        # SCAN HOPS
        hops = [(cell, pin) for cell, pin in ends
                if cell != "port" and design.is_register(cell)
                and (pin == "SI" or (pin == "D" and LOCKUP.fullmatch(cell)))]
        if hops and len(hops) == len(ends) and start_cell != "port" and design.is_register(start_cell):
            self.trees = {self.clocks.tree(start_cell, start_pin)} | {self.clocks.tree(cell, pin) for cell, pin in hops}
            return ("scan_within" if len(self.trees) == 1 else "scan_across"), None

        # THROUGH LOGIC
        # A chain driven by a gate, or feeding one, is followed on through the logic to the
        # registers, macros and ports where its paths start and end.
        starts, cut_back = self.cone([start], backward=True)
        stops, cut_forward = self.cone(ends, backward=False)
        self.stops = stops
        if cut_back or cut_forward:
            return "other", f"logic cone of more than {CONE_CELLS} cells"
        via = "" if starts == [start] and stops == ends else " through logic"
        cells = [cell for cell, _ in starts + stops if cell != "port"]

        # CROSSINGS AND SYNCHRONIZERS
        trees = {self.clocks.tree(cell, pin) for cell, pin in starts + stops
                 if cell != "port" and (design.is_register(cell) or design.is_macro(cell))}
        self.trees = trees
        if any(SYNCHRONIZER.fullmatch(cell) for cell in cells):
            return "crossing", None
        if len(trees) > 1:
            return "crossing", None

        # TAPS, DELAY LINES, MACROS
        if any(TAP_MACRO.fullmatch(cell) or TAP_REGISTER.fullmatch(cell) for cell in cells):
            return "tap_rmw", None
        if any(cell != "port" and DELAY_LINE.fullmatch(cell) for cell, _ in stops):
            return "delay_line", None
        if any(cell != "port" and design.is_macro(cell) for cell, _ in stops):
            return "macro_input", None

        # OTHER, WITH THE REASON
        return "other", f"{self.describe(starts, True)} to {self.describe(stops, False)}{via}"


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def __call__(self, text=""):
        self.lines.append(text)
        print(text)

    def check(self, ok, message):
        if not ok:
            self.failures.append(message)
            self(f"FAIL {message}")


def run(args):
    out = Report()
    for path in [args.netlist, args.power, args.report, args.limits, args.activity, *args.macro_libs, *args.lef,
                 *[entry.split("=", 1)[-1] for entry in args.stages]]:
        readable(path)

    # INPUTS
    figures = read_figures(args.report)
    fixed_mw, goals = read_limits(args.limits)
    energies = read_macro_libs(args.macro_libs)
    power = read_power(args.power)
    sizes, _, blocks = read_lef(args.lef)
    directions = read_pin_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    design = Design(ports, cells, directions, blocks)
    clocks = Clocks(design)
    hold_name = re.compile(args.hold_name)

    stages = []
    for entry in args.stages:
        if "=" not in entry:
            fail(f"stage {entry} is not STAGE=DEF")
        stage, path = entry.split("=", 1)
        _, components, _ = read_def(path)
        stages.append((stage, {name.replace("\\", ""): master for name, master in components}))
    final_stage, final = stages[-1]

    # CROSS CHECKS OF THE INPUTS
    placed = {name: master for name, master in final.items() if not PHYSICAL.match(master)}
    if set(placed) != set(cells):
        extra, lost = sorted(set(placed) - set(cells)), sorted(set(cells) - set(placed))
        fail(f"layout {final_stage} and netlist differ: {len(extra)} cells only in the layout ({extra[:3]}), "
             f"{len(lost)} only in the netlist ({lost[:3]})")
    changed = [name for name, master in placed.items() if cells[name][0] != master]
    if changed:
        fail(f"{len(changed)} cells have other masters in the layout than in the netlist, {changed[:3]}")
    unpowered = sorted(set(final) - set(power))
    unplaced = sorted(set(power) - set(final))
    if unpowered or unplaced:
        fail(f"{args.power}: {len(unpowered)} cells of the layout have no power row ({unpowered[:3]}), "
             f"{len(unplaced)} rows name no cell of the layout ({unplaced[:3]})")
    physical_power = sum(power[name][4] for name, master in final.items() if PHYSICAL.match(master))

    classes = {cell: cell_class(design, clocks, cell, hold_name) for cell in cells}
    odd_roots = sorted({root for root in clocks.roots.values() if root not in TREE_PORTS.values()})
    if odd_roots:
        fail(f"clock pins reach no root mux of a clock port: {', '.join(odd_roots[:4])}")
    for pattern, title in [(DELAY_LINE, "transform delay-line registers"), (TAP_MACRO, "tap macros"),
                           (TAP_REGISTER, "tap read and update registers"), (SYNCHRONIZER, "synchronizer flops")]:
        if not any(pattern.fullmatch(cell) for cell in cells):
            fail(f"no cell matches the names of the {title}")

    # UNITS OF THE LOGIC
    index = {cell: number for number, cell in enumerate(cells)}
    names = list(cells)
    members = collections.defaultdict(set)
    for cell, (master, pins) in cells.items():
        for pin, net in pins:
            if pin not in unit_map.IGNORED_PINS:
                members[net].add(index[cell])
    labels, _ = unit_map.assign(names, [sorted(group) for group in members.values()],
                                lambda number: names[number].startswith("u_"))
    unit_of = {cell: labels.get(index[cell], "top") for cell in cells}
    unit_titles = {key: title for key, _, title in unit_map.MODULES}

    out(f"Breakdown of {args.netlist}")
    out(f"Power at TT on the workload from {args.power}, figures from {args.report}")
    out()

    # MACROS
    macros = sorted(cell for cell in cells if design.is_macro(cell))
    keys = [f"{cell}.{pin}" for cell in macros for pin in energies.get(design.master(cell), {})]
    missing_views = sorted({design.master(cell) for cell in macros} - set(energies))
    if missing_views:
        fail(f"no macro view for {', '.join(missing_views)}")
    missing_fixed = sorted({design.master(cell) for cell in macros} - set(fixed_mw))
    if missing_fixed:
        fail(f"{args.limits}: no macro_mw for {', '.join(missing_fixed)}")
    rates = read_activity(args.activity, keys)
    by_type = collections.OrderedDict()
    for cell in macros:
        master = design.master(cell)
        _, internal, switching, leakage, total = power[cell]
        entry = by_type.setdefault(master, {"count": 0, "pins": collections.OrderedDict(), "data": 0.0,
                                            "switching": 0.0, "leakage": 0.0, "fixed": 0.0, "total": 0.0})
        entry["count"] += 1
        clock_w = 0.0
        for pin, (rise, fall) in energies[master].items():
            pin_w = rates[f"{cell}.{pin}"] * (rise + fall) / 2
            clock_w += pin_w
            tree = clocks.roots.get((cell, pin), "unconnected")
            slot = entry["pins"].setdefault(pin, {"trees": collections.Counter(), "w": 0.0, "rate": 0.0})
            slot["trees"][tree] += 1
            slot["w"] += pin_w
            slot["rate"] += rates[f"{cell}.{pin}"]
        entry["data"] += internal - clock_w
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["fixed"] += fixed_mw[master] * 1e-3
        entry["total"] += total + fixed_mw[master] * 1e-3

    out("MACRO CLOCK PINS (mW)")
    out(f"  {'macro':20} {'count':>5}  {'pin':5} {'trees (pins)':18} {'toggles/ns':>10} {'power':>8}")
    macro_total = 0.0
    for master, entry in by_type.items():
        for number, (pin, slot) in enumerate(entry["pins"].items()):
            trees = ", ".join(f"{tree} {count}" for tree, count in sorted(slot["trees"].items()))
            head = f"{master:20} {entry['count']:5d}" if number == 0 else " " * 26
            out(f"  {head}  {pin:5} {trees:18} {slot['rate'] / entry['count'] * 1e-9:10.3f} {slot['w'] * 1e3:8.3f}")
    out()
    out("MACROS (mW)")
    out(f"  {'macro':20} {'count':>5} {'clock pins':>10} {'internal':>9} {'outputs':>8} {'leakage':>8} "
        f"{'fixed':>7} {'total':>8}")
    for master, entry in by_type.items():
        clock_w = sum(slot["w"] for slot in entry["pins"].values())
        out(f"  {master:20} {entry['count']:5d} {clock_w * 1e3:10.3f} {entry['data'] * 1e3:9.3f} "
            f"{entry['switching'] * 1e3:8.3f} {entry['leakage'] * 1e3:8.3f} {entry['fixed'] * 1e3:7.2f} "
            f"{entry['total'] * 1e3:8.3f}")
        macro_total += entry["total"]
    clock_pins_w = sum(slot["w"] for entry in by_type.values() for slot in entry["pins"].values())
    macro_rows_w = sum(power[cell][4] for cell in macros)
    fixed_w = sum(entry["fixed"] for entry in by_type.values())
    out("  Clock pins: energy per edge of the macro views times the toggle rate of the workload, with")
    out("  the tree of each pin from the netlist. Internal: the rest of the internal power of the rows")
    out("  (data, address and enable pins). Outputs: switching of the nets that the macros drive.")
    out(f"  rows of the {len(macros)} macros {macro_rows_w * 1e3:.3f} + fixed {fixed_w * 1e3:.3f} = "
        f"{macro_total * 1e3:.3f} mW, sign-off macro_power_mw {figures['macro_power_mw']:.3f}")
    out.check(abs(macro_total * 1e3 - figures["macro_power_mw"]) <= POWER_TOLERANCE_MW,
              f"macro power {macro_total * 1e3:.3f} mW against macro_power_mw {figures['macro_power_mw']:.3f}")
    out()

    # POWER AND AREA BY CLASS
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for cell, key in classes.items():
        if key == "macro":
            continue
        if key == "logic":
            key = f"unit_{unit_of[cell]}"
        _, internal, switching, leakage, total = power[cell]
        row = sums[key]
        row[0] += 1
        row[1] += area(sizes, design.master(cell))
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total

    groups = []
    for title, rows in CLASS_ROWS:
        if rows is None:
            rows = [(f"unit_{key}", unit_titles[key]) for key, _, _ in unit_map.MODULES]
        groups.append((title, rows))
    total_w = macro_total + physical_power
    total_area = 0.0
    leaves = []
    out("POWER AND STANDARD-CELL AREA BY CLASS")
    out(f"  {'class':40} {'cells':>7} {'area um2':>10} {'internal':>9} {'switching':>9} {'leakage':>8} "
        f"{'total mW':>9} {'share':>6}")
    share = lambda mw: f"{100 * mw / figures['power_mw']:5.1f}%"
    macro_parts = [("clock pins", clock_pins_w), ("other internal", sum(e["data"] for e in by_type.values())),
                   ("output switching", sum(e["switching"] for e in by_type.values())),
                   ("leakage", sum(e["leakage"] for e in by_type.values())), ("fixed figures of the limits", fixed_w)]
    out(f"  {'macros':40} {len(macros):7d} {'':>10} {'':>9} {'':>9} {'':>8} {macro_total * 1e3:9.3f} "
        f"{share(macro_total * 1e3)}")
    for label, watts in macro_parts:
        out(f"    {label:38} {'':>7} {'':>10} {'':>9} {'':>9} {'':>8} {watts * 1e3:9.3f} {share(watts * 1e3)}")
    for master, entry in by_type.items():
        for pin, slot in entry["pins"].items():
            leaves.append((f"macro clock pins, {master} {pin}", slot["w"] * 1e3, None))
    leaves.append(("macros, fixed figures of the limits", fixed_w * 1e3, None))
    for title, rows in groups:
        group = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        for key, _ in rows:
            for position, value in enumerate(sums.get(key, [0] * 6)):
                group[position] += value
        out(f"  {title:40} {group[0]:7d} {group[1]:10.2f} {group[2] * 1e3:9.3f} {group[3] * 1e3:9.3f} "
            f"{group[4] * 1e3:8.3f} {group[5] * 1e3:9.3f} {100 * group[5] * 1e3 / figures['power_mw']:5.1f}%")
        for key, label in rows:
            row = sums.get(key, [0] * 6)
            out(f"    {label:38} {row[0]:7d} {row[1]:10.2f} {row[2] * 1e3:9.3f} {row[3] * 1e3:9.3f} "
                f"{row[4] * 1e3:8.3f} {row[5] * 1e3:9.3f} {100 * row[5] * 1e3 / figures['power_mw']:5.1f}%")
            leaves.append((f"{title}, {label}" if title.startswith("logic") else label, row[5] * 1e3, row[1]))
        total_w += group[5]
        total_area += group[1]
    out(f"  {'fill, tap and decap cells':40} {sum(1 for m in final.values() if PHYSICAL.match(m)):7d} {'':>10} "
        f"{'':>9} {'':>9} {'':>8} {physical_power * 1e3:9.3f}")
    out(f"  {'total':40} {len(cells):7d} {total_area:10.2f} {'':>9} {'':>9} {'':>8} {total_w * 1e3:9.3f}")
    out(f"  sign-off: power_mw {figures['power_mw']:.3f}, cell_area_um2 {figures['cell_area_um2']:.2f}")
    out.check(abs(total_w * 1e3 - figures["power_mw"]) <= POWER_TOLERANCE_MW,
              f"power classes add up to {total_w * 1e3:.3f} mW, sign-off power_mw {figures['power_mw']:.3f}")
    out.check(abs(total_area - figures["cell_area_um2"]) <= AREA_TOLERANCE_UM2,
              f"area classes add up to {total_area:.3f} um2, sign-off cell_area_um2 {figures['cell_area_um2']:.3f}")
    remap = [cell for cell in cells if REMAP.fullmatch(cell)]
    out(f"  Logic units: registers and macros by name, gates by the vote of their neighbours, so the split")
    out(f"  is an estimate. The logic holds {len(remap)} gates of the timing repair (remap*).")

    # AGAINST THE SIGN-OFF'S GROUPS
    clock_w = sum(sums[key][5] for key in ("clock_buffer", "clock_gate", "clock_mux"))
    sequential_w = sum(sums[key][5] for key in ("flop_scan", "flop_other", "flop_sync", "clock_lockup"))
    out(f"  sign-off groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
        f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
    out(f"  here: clock tree without latches {clock_w * 1e3:.3f}, flops and latches {sequential_w * 1e3:.3f}, "
        f"the rest {(total_w - macro_total - clock_w - sequential_w) * 1e3:.3f}, macros {macro_total * 1e3:.3f} mW")
    out()

    # FLOPS BY UNIT
    out("FLOPS BY UNIT (scan, other and synchronizer flops, by their names)")
    out(f"  {'unit':32} {'flops':>6} {'area um2':>9} {'power mW':>9} {'delay line':>11} {'its um2':>8} {'its mW':>8}")
    flops = collections.OrderedDict((key, [0, 0.0, 0.0, 0, 0.0, 0.0]) for key, _, _ in unit_map.MODULES)
    for cell, key in classes.items():
        if key.startswith("flop_"):
            row = flops[unit_map.module_of(cell)]
            row[0] += 1
            row[1] += area(sizes, design.master(cell))
            row[2] += power[cell][4]
            if DELAY_LINE.fullmatch(cell):
                row[3] += 1
                row[4] += power[cell][4]
                row[5] += area(sizes, design.master(cell))
    for key, (count, cell_area, watts, line, line_w, line_area) in flops.items():
        if count:
            out(f"  {unit_titles[key]:32} {count:6d} {cell_area:9.2f} {watts * 1e3:9.3f} {line:11d} {line_area:8.2f} "
                f"{line_w * 1e3:8.3f}")
    line_flops = sum(row[3] for row in flops.values())
    out(f"  {'total':32} {sum(row[0] for row in flops.values()):6d} {sum(row[1] for row in flops.values()):9.2f} "
        f"{sum(row[2] for row in flops.values()) * 1e3:9.3f} {line_flops:11d} "
        f"{sum(row[5] for row in flops.values()):8.2f} {sum(row[4] for row in flops.values()) * 1e3:8.3f}")
    out()

    # LEAKAGE BY THRESHOLD VOLTAGE
    out("LEAKAGE BY THRESHOLD VOLTAGE (standard cells)")
    by_vt = collections.OrderedDict((vt, [0, 0.0, 0.0]) for vt in ("LVT", "RVT", "SLVT"))
    suffixes = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    for cell in cells:
        if design.is_macro(cell):
            continue
        suffix = design.master(cell).rsplit("_", 1)[-1]
        if suffix not in suffixes:
            fail(f"master {design.master(cell)} has no threshold suffix")
        row = by_vt[suffixes[suffix]]
        row[0] += 1
        row[1] += area(sizes, design.master(cell))
        row[2] += power[cell][3]
    cell_leakage = sum(row[2] for row in by_vt.values())
    macro_leakage = sum(entry["leakage"] for entry in by_type.values())
    out(f"  {'threshold':10} {'cells':>7} {'area um2':>10} {'leakage mW':>11}")
    for vt, (count, cell_area, leakage) in by_vt.items():
        out(f"  {vt:10} {count:7d} {cell_area:10.2f} {leakage * 1e3:11.4f}")
    out(f"  standard cells {cell_leakage * 1e3:.4f} + macros {macro_leakage * 1e3:.4f} = "
        f"{(cell_leakage + macro_leakage) * 1e3:.4f} mW, sign-off leakage_power_mw {figures['leakage_power_mw']:.4f}")
    physical_leakage = sum(power[name][3] for name, master in final.items() if PHYSICAL.match(master))
    out.check(abs((cell_leakage + macro_leakage + physical_leakage) * 1e3 - figures["leakage_power_mw"])
              <= POWER_TOLERANCE_MW, "leakage by threshold does not add up to leakage_power_mw")
    out()

    # HOLD BUFFERS BY PATH AND STAGE
    first_stage = {}
    for stage, components in stages:
        for name in components:
            if hold_name.fullmatch(name) and name not in first_stage:
                first_stage[name] = stage
    holds = sorted(cell for cell, key in classes.items() if key == "hold")
    unknown = [cell for cell in holds if cell not in first_stage]
    if unknown:
        fail(f"hold buffers in no stage layout: {unknown[:3]}")
    paths = HoldPaths(design, clocks)
    stage_names = [stage for stage, _ in stages]
    table = collections.defaultdict(lambda: collections.Counter())
    areas = collections.Counter()
    hold_power = collections.Counter()
    loads = collections.defaultdict(set)
    reasons = collections.Counter()
    examples = {}
    for cell in holds:
        key, reason = paths.classify(cell)
        loads[key].update(paths.ends)
        table[key][first_stage[cell]] += 1
        areas[key] += area(sizes, design.master(cell))
        hold_power[key] += power[cell][4]
        if reason:
            reasons[reason] += 1
            examples.setdefault(reason, cell)
    out("HOLD BUFFERS BY PATH AND STAGE")
    out(f"  {'path':40} " + " ".join(f"{stage:>6}" for stage in stage_names) +
        f" {'total':>7} {'area um2':>9} {'power mW':>9} {'loads':>6}")
    for key, label in HOLD_CLASSES:
        counts = table[key]
        out(f"  {label:40} " + " ".join(f"{counts[stage]:6d}" for stage in stage_names) +
            f" {sum(counts.values()):7d} {areas[key]:9.2f} {hold_power[key] * 1e3:9.3f} {len(loads[key]):6d}")
        leaves.append((f"hold buffers, {label}", hold_power[key] * 1e3, areas[key]))
    totals = collections.Counter()
    for counts in table.values():
        totals.update(counts)
    out(f"  {'total':40} " + " ".join(f"{totals[stage]:6d}" for stage in stage_names) +
        f" {len(holds):7d} {sum(areas.values()):9.2f} {sum(hold_power.values()) * 1e3:9.3f} "
        f"{len(set().union(*loads.values())):6d}")
    out("  Each buffer is followed through the buffers and inverters of its chain to the pins that it")
    out("  feeds (loads, counted once per class) and back to the pin that drives the chain, and on")
    out("  through logic to the registers, macros and ports. The stage is that of its first layout.")
    if reasons:
        out("  Other, by reason (count, one buffer):")
        for reason, count in reasons.most_common():
            out(f"    {count:6d}  {reason} ({examples[reason]})")
    out()

    # REPAIR BUFFERS BY KIND AND STAGE
    out("REPAIR BUFFERS BY KIND AND STAGE (added / removed / total after the stage)")
    kinds = [("hold", args.hold_name)] + REPAIR_KINDS + [("remap (gates)", REMAP.pattern)]
    out(f"  {'kind':14} " + " ".join(f"{stage:>20}" for stage in stage_names) + f" {'area um2':>9} {'power mW':>9}")
    for kind, pattern in kinds:
        compiled = re.compile(pattern)
        previous, fields = set(), []
        for stage, components in stages:
            present = {name for name in components if compiled.fullmatch(name)}
            fields.append(f"{len(present - previous):6d} /{len(previous - present):5d} /{len(present):6d}")
            previous = present
        kind_area = sum(area(sizes, design.master(cell)) for cell in previous)
        kind_w = sum(power[cell][4] for cell in previous)
        out(f"  {kind:14} " + " ".join(f"{field:>20}" for field in fields) + f" {kind_area:9.2f} {kind_w * 1e3:9.3f}")
    out(f"  Area and power are those of the {final_stage} layout.")
    out()

    # CELL COUNTS
    physical = sum(1 for master in final.values() if PHYSICAL.match(master))
    out("CELLS")
    out(f"  standard cells {len(cells) - len(macros)}, macros {len(macros)}, fill, tap and decap {physical}, "
        f"components of the {final_stage} layout {len(final)}")
    out()

    # LARGEST ITEMS AND GOALS
    out("LARGEST ITEMS")
    out("  by power:")
    for label, value, _ in sorted(leaves, key=lambda item: -item[1])[:args.largest]:
        out(f"    {value:9.3f} mW  {label}")
    out("  by standard-cell area:")
    for label, _, value in sorted((item for item in leaves if item[2] is not None), key=lambda item: -item[2])[:args.largest]:
        out(f"    {value:9.2f} um2  {label}")
    for figure, value in (("power_mw", figures["power_mw"]), ("cell_area_um2", figures["cell_area_um2"])):
        goal = goals.get(figure, {})
        if "max" in goal:
            out(f"  goal {figure} at most {goal['max']}: {value:.2f}, {value - goal['max']:+.2f} from the goal")

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(out.lines) + "\n")
    if out.failures:
        sys.exit(f"breakdown: {len(out.failures)} checks failed")
    print("breakdown: classes add up to the sign-off's figures")


# SELF TEST
# Each damaged copy must make the breakdown fail for its own reason: an instances table cut off
# in the middle of a row, a netlist with a line the reader does not know, a netlist that has lost
# a cell which the layout and the power table still have, and power_mw raised by 1 mW in the
# sign-off's figures.
def self_test(args):
    if args.work:
        Path(args.work).mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="breakdown_", dir=args.work))
    base = [sys.executable, __file__, "--lef", *args.lef, "--hold-name", args.hold_name, "--stages", *args.stages,
            "--macro-libs", *args.macro_libs, "--activity", args.activity, "--limits", args.limits]

    def attempt(name, expected, netlist=args.netlist, power=args.power, report=args.report):
        command = base + ["--netlist", netlist, "--power", power, "--report", report]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        found = [line for line in output.splitlines() if re.search(expected, line)]
        good = result.returncode != 0 and bool(found)
        print(f"self-test {name}: {'fails as it must' if good else 'WRONG'} "
              f"(exit {result.returncode}, {found[0] if found else 'no line matches ' + expected})")
        return good

    results = []
    text = Path(readable(args.power)).read_text()
    middle = text.index("\n", len(text) // 2) + 1
    row = text[middle:text.index("\n", middle)].split("\t")
    cut = work / "instances.tsv"
    cut.write_text(text[:middle] + "\t".join(row[:2]))
    results.append(attempt("instances table cut off", r"instances\.tsv:\d+: 2 fields, 6 expected", power=str(cut)))

    lines = Path(readable(args.netlist)).read_text().splitlines(keepends=True)
    body = next(number for number, line in enumerate(lines) if line.startswith(" wire "))
    unknown = work / "unknown.v"
    unknown.write_text("".join(lines[:body] + [" assign scan_out[0] = scan_in[0];\n"] + lines[body:]))
    results.append(attempt("netlist with an unknown line", r"unknown\.v:\d+: netlist line not understood: ' assign",
                           netlist=str(unknown)))

    first = next(number for number, line in enumerate(lines) if INSTANCE.fullmatch(line.rstrip("\n")))
    last = next(number for number in range(first, len(lines)) if lines[number].rstrip().endswith(");"))
    lost = work / "lost.v"
    lost.write_text("".join(lines[:first] + lines[last + 1:]))
    final_stage = args.stages[-1].split("=", 1)[0]
    results.append(attempt("netlist without a cell", rf"layout {final_stage} and netlist differ: 1 cells only in the layout",
                           netlist=str(lost)))

    report = json.loads(Path(readable(args.report)).read_text())
    report["figures"]["power_mw"] += 1.0
    raised = work / "report.json"
    raised.write_text(json.dumps(report))
    results.append(attempt("power_mw raised by 1 mW", r"^FAIL power classes add up to [\d.]+ mW, sign-off power_mw",
                           report=str(raised)))

    shutil.rmtree(work)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="power and standard-cell area of the signed-off layout by class")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="STAGE=DEF in flow order, the signed-off layout last")
    parser.add_argument("--hold-name", required=True, help="pattern of the names that the hold repair gives")
    parser.add_argument("--power", required=True, help="the sign-off's power per instance")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--macro-libs", nargs="+", required=True, help="macro views of the power check")
    parser.add_argument("--activity", required=True, help="toggle rates of the workload")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--largest", type=int, default=8)
    parser.add_argument("--out")
    parser.add_argument("--work", help="folder for the damaged copies of the self-test")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args) else 1)
    run(args)


if __name__ == "__main__":
    main()
