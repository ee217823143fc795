#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tempfile
from pathlib import Path

import numpy

import spare_plan
import unit_map
from breakdown import read_pin_directions
from check_floorplan import parse_def
from own_cells import read_lef

HEADER = "group,domain,unit,instance,master,x,y,orient"
KINDS = [kind for kind, _ in spare_plan.ROW_LOW + spare_plan.ROW_HIGH]
DOMAIN_PORTS = {domain: port for port, domain in spare_plan.DOMAINS.items()}
GROUP_NAME = re.compile(r"^(core|fe|fec)_\d+$")
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TIE_PINS = {"TIEHI": ("H", "high"), "TIELO": ("L", "low")}
HIGH_PINS = {"SETN", "RESETN"}
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
ROOT_MUX = re.compile(r"^OA222x2_")
CLOCK_DEPTH = 64
DEF_UNITS = 1000


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# INVENTORY
def read_inventory(path):
    if not Path(path).is_file():
        raise CheckError(f"no inventory {path}")
    lines = [(number, line.strip()) for number, line in enumerate(Path(path).read_text().splitlines(), 1)]
    lines = [(number, line) for number, line in lines if line and not line.startswith("#")]
    if not lines or lines[0][1] != HEADER:
        raise CheckError(f"{path} has no header line {HEADER}")
    spares = {}
    for number, line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 8:
            raise CheckError(f"{path}:{number} not parsed: {line}")
        group, domain, unit, name, master, x, y, orient = fields
        kind = name[len(f"{spare_plan.PREFIX}{group}_"):]
        if (not GROUP_NAME.match(group) or not group.startswith(domain + "_")
                or name != f"{spare_plan.PREFIX}{group}_{kind}" or kind not in KINDS
                or not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y) or orient not in ORIENTS):
            raise CheckError(f"{path}:{number} not parsed: {line}")
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        spares[name] = {"group": group, "domain": domain, "kind": kind, "master": master,
                        "at": (int(x), int(y)), "orient": orient}
    if not spares:
        raise CheckError(f"{path} lists no spare cell")
    return spares


# LAYOUT
def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"no DEF {path}")
    design = parse_def(path)
    declared = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", line)
            if match:
                declared[match.group(1)] = int(match.group(2))
    parsed = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"])}
    for section, count in parsed.items():
        if declared.get(section) != count:
            raise CheckError(f"{path}: {count} {section.lower()} parsed, {declared.get(section)} declared")
    if design["units"] != DEF_UNITS:
        raise CheckError(f"{path}: {design['units']} database units per um, the inventory is in {DEF_UNITS}")
    return design


def read_netlist(path):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    names, types, pins = unit_map.read_verilog(path)
    if not names:
        raise CheckError(f"{path}: no cell instances parsed")
    instances = {}
    for name, master, connections in zip(names, types, pins):
        instances[name] = (master, dict(connections))
    return instances


LEF_CACHE = {}


def read_lefs(paths):
    """Sizes, blocks and pin directions of the masters, read once for the self-test's runs."""
    key = tuple(paths)
    if key not in LEF_CACHE:
        for path in paths:
            if not Path(path).is_file():
                raise CheckError(f"no LEF {path}")
        sizes, _, blocks = read_lef(paths)
        LEF_CACHE[key] = (sizes, blocks, read_pin_directions(paths))
    return LEF_CACHE[key]


class Connectivity:
    """Nets of the DEF by instance pin, with each net's driver found from the LEF pin directions.
    An input port drives its net and an output port loads it."""

    def __init__(self, design, directions):
        self.masters = {name: comp["master"] for name, comp in design["components"].items()}
        self.directions = directions
        self.ports = {name: pin["direction"] for name, pin in design["pins"].items()}
        self.members = {}
        self.net_of = collections.defaultdict(dict)
        for net, connections in design["nets"]:
            self.members[net] = connections
            for inst, pin in connections:
                if inst != "PIN":
                    self.net_of[inst][pin] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.directions.get(self.masters.get(inst), {}).get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.members.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.members.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def pins_of(self, master, direction):
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)


# CLOCK ROOTS
def root_muxes(layout, misses):
    roots = {}
    for domain, port in DOMAIN_PORTS.items():
        buffer = f"{port}_port_buffer"
        net = layout.net_of.get(buffer, {}).get("Y")
        if net is None:
            misses.append(f"clock root of {domain}: no port buffer {buffer} driving a net")
            continue
        muxes = sorted({inst if inst != "PIN" else f"port {pin}" for inst, pin in layout.loads(net)})
        if len(muxes) != 1 or not ROOT_MUX.match(layout.masters.get(muxes[0], "")):
            misses.append(f"clock root of {domain}: {buffer} feeds {', '.join(map(plain, muxes)) or 'nothing'}, "
                          f"not one root mux OA222x2")
            continue
        roots[domain] = muxes[0]
    return roots


def trace_clock(layout, inst, domain, roots):
    """Reason why the flop's CLK does not reach its domain's root mux through buffers and
    inverters alone, or None."""
    net = layout.net_of.get(inst, {}).get("CLK")
    if net is None:
        return "CLK is floating"
    path = []
    for _ in range(CLOCK_DEPTH):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return f"clock net {plain(net)} has {len(drivers)} drivers"
        cell, _ = drivers[0]
        if cell == "PIN":
            return f"clock net {plain(net)} comes from a port without the root mux"
        master = layout.masters[cell]
        if cell == roots.get(domain):
            return None
        if cell in roots.values():
            other = next(d for d, root in roots.items() if root == cell)
            return f"reaches the {other} root mux {plain(cell)}, not the {domain} one"
        if CLOCK_GATE.match(master):
            return f"is behind the clock gate {plain(cell)} ({master})"
        if not CLOCK_BUFFER.match(master):
            return f"is driven through {plain(cell)} ({master}), which is no clock buffer or inverter"
        inputs = layout.pins_of(master, "INPUT")
        if len(inputs) != 1 or inputs[0] not in layout.net_of.get(cell, {}):
            return f"clock buffer {plain(cell)} has no single connected input"
        path.append(plain(cell))
        net = layout.net_of[cell][inputs[0]]
    return f"no root mux within {CLOCK_DEPTH} stages ({' '.join(path[:4])} ...)"


# CHECK
def check(args):
    misses = []
    figures = {}
    inventory = read_inventory(args.inventory)
    design = read_layout(args.def_file)
    netlist = read_netlist(args.netlist)
    sizes, blocks, directions = read_lefs(args.lef)
    layout = Connectivity(design, directions)
    components = design["components"]
    units = design["units"]

    # PRESENCE AND PLACE
    present = {}
    for name, spare in inventory.items():
        comp = components.get(name)
        if comp is None:
            misses.append(f"{name} of the inventory is not in the DEF")
        elif comp["master"] != spare["master"]:
            misses.append(f"{name} is {comp['master']} in the DEF, {spare['master']} in the inventory")
        else:
            if comp["status"] != "FIXED":
                misses.append(f"{name} is {comp['status'] or 'unplaced'} in the DEF, not FIXED")
            if comp["at"] != spare["at"] or comp["orient"] != spare["orient"]:
                at = comp["at"] or ("-", "-")
                misses.append(f"{name} is at ({at[0]}, {at[1]}) {comp['orient']} in the DEF, "
                              f"({spare['at'][0]}, {spare['at'][1]}) {spare['orient']} in the inventory")
            if comp["master"] not in sizes:
                raise CheckError(f"master {comp['master']} of {name} is in no LEF given")
            present[name] = spare
        cell = netlist.get(name)
        if cell is None:
            misses.append(f"{name} of the inventory is not in the netlist")
        elif cell[0] != spare["master"]:
            misses.append(f"{name} is {cell[0]} in the netlist, {spare['master']} in the inventory")
    for name in sorted(components):
        if plain(name).startswith(spare_plan.PREFIX) and name not in inventory:
            misses.append(f"{plain(name)} is in the DEF but not in the inventory")
    for name in sorted(netlist):
        if name.startswith(spare_plan.PREFIX) and name not in inventory:
            misses.append(f"{name} is in the netlist but not in the inventory")
    if not present:
        raise CheckError("no spare cell of the inventory is in the DEF")

    # FIGURES OF THE SPARES
    groups = collections.defaultdict(list)
    for name, spare in present.items():
        groups[spare["group"]].append(name)
    area = {name: sizes[spare["master"]][0] * sizes[spare["master"]][1] for name, spare in present.items()}
    figures["spare_groups"] = len(groups)
    figures["spare_cells"] = len(present)
    figures["spare_area_um2"] = f"{sum(area.values()):.2f}"
    for domain in DOMAIN_PORTS:
        figures[f"spare_area_{domain}_um2"] = f"{sum(a for n, a in area.items() if present[n]['domain'] == domain):.2f}"
    for kind in KINDS:
        figures[f"spare_cells_{kind}"] = sum(1 for spare in present.values() if spare["kind"] == kind)

    # TIES
    tie_nets = {}
    for group, members in sorted(groups.items()):
        for prefix, (pin, level) in TIE_PINS.items():
            net_name = f"{spare_plan.PREFIX}{group}_tie_{level}"
            cells = [n for n in members if present[n]["master"].startswith(prefix)]
            if len(cells) != 1:
                misses.append(f"group {group} has {len(cells)} {prefix} cells in the DEF")
                continue
            tie_nets[net_name] = (group, level, cells[0], pin)
            net = layout.net_of.get(cells[0], {}).get(pin)
            if net != net_name:
                misses.append(f"{cells[0]} output {pin} is on {plain(net) if net else 'no net'}, not {net_name}")
            if net_name not in layout.members:
                misses.append(f"tie net {net_name} is not in the DEF")
    for net_name, (group, level, tie_cell, tie_pin) in sorted(tie_nets.items()):
        for inst, pin in layout.members.get(net_name, []):
            if (inst, pin) == (tie_cell, tie_pin):
                continue
            if inst == "PIN":
                misses.append(f"tie net {net_name} reaches the port {pin}")
            elif layout.direction(inst, pin) == "OUTPUT":
                misses.append(f"tie net {net_name} is driven by {plain(inst)} {pin} as well as {tie_cell}")
            elif present.get(inst, {}).get("group") != group or pin == "CLK":
                misses.append(f"tie net {net_name} loads {plain(inst)} {pin}, not a spare input of {group}")

    # SPARE INPUTS AND OUTPUTS
    for name, spare in sorted(present.items()):
        master = spare["master"]
        if master not in directions:
            raise CheckError(f"no pin directions for {master} in the LEFs given")
        nets = layout.net_of.get(name, {})
        if not any(master.startswith(prefix) for prefix in TIE_PINS):
            for pin in layout.pins_of(master, "INPUT"):
                if pin == "CLK":
                    continue
                expected = f"{spare_plan.PREFIX}{spare['group']}_tie_{'high' if pin in HIGH_PINS else 'low'}"
                if pin not in nets:
                    misses.append(f"{name} input {pin} is floating")
                elif nets[pin] != expected:
                    misses.append(f"{name} input {pin} is on {plain(nets[pin])}, not {expected}")
            for pin in layout.pins_of(master, "OUTPUT"):
                if pin not in nets:
                    continue
                others = [(i, p) for i, p in layout.members[nets[pin]] if (i, p) != (name, pin)]
                if others:
                    inst, other = others[0]
                    misses.append(f"{name} output {pin} drives {len(others)} other pins on {plain(nets[pin])} "
                                  f"(first {plain(inst)} {other})")

    # SPARE CLOCKS
    roots = root_muxes(layout, misses)
    for name, spare in sorted(present.items()):
        if "CLK" in layout.pins_of(spare["master"], "INPUT"):
            reason = trace_clock(layout, name, spare["domain"], roots)
            if reason:
                misses.append(f"{name} CLK {reason}")

    # NETLIST AGREEMENT
    for name in sorted(present):
        if name not in netlist:
            continue
        def_nets = {pin: plain(net) for pin, net in layout.net_of.get(name, {}).items()}
        netlist_nets = {pin: net for pin, net in netlist[name][1].items()
                        if directions[present[name]["master"]].get(pin) in ("INPUT", "OUTPUT")}
        for pin in sorted(set(def_nets) | set(netlist_nets)):
            if def_nets.get(pin) != netlist_nets.get(pin):
                misses.append(f"{name} pin {pin} is on {def_nets.get(pin) or 'no net'} in the DEF and on "
                              f"{netlist_nets.get(pin) or 'no net'} in the netlist")
    netlist_members = collections.defaultdict(set)
    for inst, (_, connections) in netlist.items():
        for pin, net in connections.items():
            if net in tie_nets:
                netlist_members[net].add((inst, pin))
    for net_name in sorted(tie_nets):
        in_def = {(plain(i), p) for i, p in layout.members.get(net_name, [])}
        extra = netlist_members[net_name] - in_def
        if extra:
            inst, pin = sorted(extra)[0]
            misses.append(f"tie net {net_name} has {len(extra)} pins in the netlist that the DEF lacks "
                          f"(first {inst} {pin})")

    # DISTANCE RULE
    # Every cell is measured from its centre to the centre of the bounding box of a group's cells.
    if any(comp["at"] is None for comp in components.values()):
        unplaced = sorted(n for n, c in components.items() if c["at"] is None)
        misses.append(f"{len(unplaced)} components are unplaced (first {plain(unplaced[0])})")
    try:
        cells = spare_plan.load_cells(design, sizes, blocks, units)
    except SystemExit as error:
        raise CheckError(str(error))
    for name in present:
        cells.pop(name, None)
    cells = {name: cell for name, cell in cells.items() if not plain(name).startswith(spare_plan.PREFIX)}
    if not cells:
        raise CheckError("no standard cells besides the spares")
    names = sorted(cells)
    points = numpy.array([(cells[n]["x"], cells[n]["y"]) for n in names])
    centres = {}
    for group, members in groups.items():
        boxes = []
        for name in members:
            x, y = components[name]["at"]
            width, height = sizes[present[name]["master"]]
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        boxes = numpy.array(boxes)
        centres[group] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)

    def nearest(selection, group_names):
        target = numpy.array([centres[g] for g in group_names])
        best = numpy.full(len(selection), numpy.inf)
        for centre in target:
            best = numpy.minimum(best, numpy.abs(selection - centre).sum(axis=1))
        return best

    # Kinds held by the same groups are measured once.
    kinds_by_holders = collections.defaultdict(list)
    for kind in KINDS:
        holders = tuple(sorted({present[n]["group"] for n in present if present[n]["kind"] == kind}))
        if holders:
            kinds_by_holders[holders].append(kind)
        else:
            misses.append(f"no group holds a {kind} spare")
    beyond = numpy.zeros(len(names), dtype=bool)
    farthest = 0.0
    for holders, kinds in kinds_by_holders.items():
        reach = nearest(points, holders)
        far = reach > args.rule_um
        beyond |= far
        farthest = max(farthest, float(reach.max()))
        if far.any():
            worst = int(numpy.argmax(reach))
            misses.append(f"{int(far.sum())} cells lie beyond {args.rule_um:g} um of a group with a spare of kind "
                          f"{' '.join(kinds)} (farthest {plain(names[worst])} at {reach[worst]:.2f} um)")
    figures["spare_rule_farthest_um"] = f"{farthest:.2f}"
    figures["spare_rule_cells_beyond"] = int(beyond.sum())

    try:
        domains, _ = spare_plan.clock_domains(design, cells)
    except SystemExit as error:
        raise CheckError(f"flop domains not found: {error}")
    # The rule of each kind covers the flops too. A spare flop of another domain is taken into use
    # by moving its clock pin onto the local leaf in the same metal change, so the distance from a
    # flop to a group of its own domain is reported and not judged.
    flops_beyond = 0
    for domain in DOMAIN_PORTS:
        flops = sorted(n for n, d in domains.items() if d == domain)
        own = [g for g in groups if g.startswith(domain + "_")]
        if not flops:
            misses.append(f"no {domain} flops found")
            continue
        if not own:
            misses.append(f"no {domain} group in the DEF")
            continue
        reach = nearest(numpy.array([(cells[n]["x"], cells[n]["y"]) for n in flops]), own)
        far = reach > args.rule_um
        flops_beyond += int(far.sum())
        figures[f"spare_own_domain_farthest_{domain}_flop_um"] = f"{reach.max():.2f}"
        if far.any():
            worst = int(numpy.argmax(reach))
            print(f"note: {int(far.sum())} {domain} flops lie beyond {args.rule_um:g} um of a {domain} group "
                  f"(farthest {plain(flops[worst])} at {reach[worst]:.2f} um)")
    figures["spare_own_domain_flops_beyond"] = flops_beyond
    return misses, figures


def run(args):
    try:
        misses, figures = check(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        misses, figures = [f"check could not run: {error}"], {}
    return misses, figures


def report(misses, figures):
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAIL spares ({len(misses)} findings)" if misses else "PASS spares")


# SELF-TEST
def sections(text):
    """Spans of the COMPONENTS and NETS sections of a DEF text."""
    spans = {}
    for section in ("COMPONENTS", "NETS"):
        start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
        end = re.search(rf"^END {section}\b", text, re.M)
        if not start or not end:
            raise CheckError(f"self-test: no {section} section to damage")
        spans[section] = (start.start(), end.start())
    return spans


def edit_section(text, section, change):
    start, end = sections(text)[section]
    return text[:start] + change(text[start:end]) + text[end:]


def delete_component(text, inst):
    def drop(part):
        part, count = re.subn(rf"^\s*- {re.escape(inst)} [^;]*;\n", "", part, count=1, flags=re.M)
        if count:
            part = re.sub(r"^(COMPONENTS\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 1}", part, count=1)
        return part
    text = edit_section(text, "COMPONENTS", drop)
    return edit_section(text, "NETS", lambda part: re.sub(rf"\( {re.escape(inst)} \S+ \) ?", "", part))


def edit_instance(text, inst, change):
    statement = re.compile(rf"^(\s*\S+\s+{re.escape(inst)}\s*\()(.*?)(\);\n)", re.M | re.S)
    return statement.sub(lambda m: change(m.group(1), m.group(2), m.group(3)), text, count=1)


def pick_victims(args, inventory):
    design = parse_def(args.def_file)
    layout = Connectivity(design, read_lefs(args.lef)[2])
    groups = sorted({spare["group"] for spare in inventory.values()})
    group = groups[len(groups) // 2]
    target = None
    for net, connections in design["nets"]:
        if not re.fullmatch(r"[A-Za-z_]\w*", net) or net.startswith(spare_plan.PREFIX):
            continue
        drivers = layout.drivers(net)
        loads = [(i, p) for i, p in layout.loads(net) if not i.startswith(spare_plan.PREFIX)]
        if (len(drivers) == 1 and loads and len(loads) == len(connections) - 1
                and all(inst != "PIN" for inst, _ in connections)):
            target = net
            break
    if target is None:
        raise CheckError("self-test: no net that loads a cell found to hang a spare output on")
    gates = [net for inst, comp in sorted(design["components"].items()) if CLOCK_GATE.match(comp["master"])
             for net in [layout.net_of.get(inst, {}).get("GCLK")] if net and re.fullmatch(r"[A-Za-z_]\w*", net)]
    if not gates:
        raise CheckError("self-test: no clock gate output found to move a spare clock onto")
    site = int(design["rows"][0][11])
    flop = f"{spare_plan.PREFIX}{group}_sdff"
    return group, target, gates[0], (flop, layout.net_of.get(flop, {}).get("CLK")), site, design["components"]


def self_test(args):
    inventory = read_inventory(args.inventory)
    group, target, gated, (clocked, clock), site, components = pick_victims(args, inventory)
    def_text = Path(args.def_file).read_text()
    netlist_text = Path(args.netlist).read_text()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    deleted = f"{spare_plan.PREFIX}{group}_nor2"
    floating = f"{spare_plan.PREFIX}{group}_nand2"
    driving = f"{spare_plan.PREFIX}{group}_inv_0"
    moved = f"{spare_plan.PREFIX}{group}_xor2"
    low = f"{spare_plan.PREFIX}{group}_tie_low"
    x, y = components[moved]["at"]
    shift = 4 * site

    def move(part):
        return re.sub(rf"^(\s*- {re.escape(moved)} \S+ \+ FIXED \( ){x} {y} \)",
                      lambda m: f"{m.group(1)}{x + shift} {y} )", part, count=1, flags=re.M)

    cases = [
        (f"{deleted} deleted",
         delete_component(def_text, deleted),
         edit_instance(netlist_text, deleted, lambda head, body, tail: ""),
         [rf"^{deleted} of the inventory is not in the DEF$", rf"^{deleted} of the inventory is not in the netlist$"]),
        (f"input A of {floating} left floating",
         edit_section(def_text, "NETS", lambda part: re.sub(rf"\( {re.escape(floating)} A \) ?", "", part, count=1)),
         edit_instance(netlist_text, floating,
                       lambda head, body, tail: head + body.replace(f".A({low})", ".A()", 1) + tail),
         [rf"^{floating} input A is floating$"]),
        (f"output Y of {driving} on {target}",
         edit_section(def_text, "NETS", lambda part: re.sub(rf"^(\s*- {re.escape(target)} )",
                                                            lambda m: f"{m.group(1)}( {driving} Y ) ", part,
                                                            count=1, flags=re.M)),
         edit_instance(netlist_text, driving, lambda head, body, tail: f"{head}{body},\n    .Y({target}){tail}"),
         [rf"^{driving} output Y drives \d+ other pins on {re.escape(target)} "]),
        (f"{moved} moved {shift} database units east",
         edit_section(def_text, "COMPONENTS", move),
         netlist_text,
         [rf"^{moved} is at \({x + shift}, {y}\) "]),
        (f"CLK of {clocked} behind the clock gate output {gated}",
         edit_section(def_text, "NETS", lambda part: re.sub(
             rf"^(\s*- {re.escape(gated)} )", lambda m: f"{m.group(1)}( {clocked} CLK ) ",
             re.sub(rf"\( {re.escape(clocked)} CLK \) ?", "", part, count=1), count=1, flags=re.M)),
         edit_instance(netlist_text, clocked,
                       lambda head, body, tail: head + body.replace(f".CLK({clock})", f".CLK({gated})", 1) + tail),
         [rf"^{clocked} CLK is behind the clock gate "]),
    ]

    failed = 0
    good, _ = run(args)
    if good:
        print(f"self-test: the undamaged input fails: {good[0]}")
        failed += 1
    else:
        print("self-test: the undamaged input passes")
    for number, (label, bad_def, bad_netlist, expected) in enumerate(cases, 1):
        if bad_def == def_text and bad_netlist == netlist_text:
            print(f"self-test: could not make the case '{label}'")
            failed += 1
            continue
        with tempfile.TemporaryDirectory(dir=work, prefix=f"case{number}.") as folder:
            case_args = argparse.Namespace(**vars(args))
            case_args.def_file = str(Path(folder) / "fde_engine.def")
            Path(case_args.def_file).write_text(bad_def)
            if bad_netlist != netlist_text:
                case_args.netlist = str(Path(folder) / "fde_engine.v")
                Path(case_args.netlist).write_text(bad_netlist)
            found, _ = run(case_args)
        hits = [next((f for f in found if re.search(pattern, f)), None) for pattern in expected]
        if found and all(hits):
            print(f"self-test: '{label}' fails as it should: {'; '.join(hits)}")
        else:
            print(f"self-test: '{label}' was not found ({len(found)} findings{': ' + found[0] if found else ''})")
            failed += 1
        for finding in found:
            if finding not in hits and finding not in good:
                print(f"self-test:   also: {finding}")
    print(f"{'FAIL' if failed else 'PASS'} spares self-test ({len(cases) + 1 - failed} of {len(cases) + 1} as expected)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a signed-off layout against the inventory.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule-um", type=float, default=17.0, help="distance rule, Manhattan")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="spares-self-test", help="folder for the damaged copies")
    args = parser.parse_args()
    if args.self_test:
        try:
            return self_test(args)
        except (CheckError, OSError) as error:
            print(f"MISS self-test could not run: {error}")
            print("FAIL spares self-test")
            return 1
    misses, figures = run(args)
    report(misses, figures)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
