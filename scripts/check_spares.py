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
SPARE_NAME = re.compile(rf"^{spare_plan.PREFIX}((core|fe|fec)_\d+)_(\w+)$")
MASTERS = dict(spare_plan.ROW_LOW + spare_plan.ROW_HIGH)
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
def tie_net(spare, pin):
    return f"{spare_plan.PREFIX}{spare['group']}_tie_{'high' if pin in HIGH_PINS else 'low'}"


def check(args):
    misses = []
    figures = {}
    inventory = read_inventory(args.inventory)
    rows = spare_plan.read_patch(args.patch) if args.patch else None
    moved = {(row.instance, row.pin): row for row in rows or []}

    # SPARES THAT THE PATCH USES
    used = {}
    for name in spare_plan.used_spares(rows or []):
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in KINDS:
            misses.append(f"{name} of the patch is no spare of a group")
            continue
        if name in inventory:
            misses.append(f"{name} is used by the patch but still in the inventory")
            del inventory[name]
        used[name] = {"group": match.group(1), "domain": match.group(2), "kind": match.group(3),
                      "master": MASTERS[match.group(3)]}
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
        if plain(name).startswith(spare_plan.PREFIX) and name not in inventory and plain(name) not in used:
            misses.append(f"{plain(name)} is in the DEF but not in the inventory")
    for name in sorted(netlist):
        if name.startswith(spare_plan.PREFIX) and name not in inventory and name not in used:
            misses.append(f"{name} is in the netlist but not in the inventory")
    if not present:
        raise CheckError("no spare cell of the inventory is in the DEF")

    # A used spare keeps its place, which the inventory no longer lists, so only its master and
    # status are checked here.
    in_use = {}
    for name, spare in sorted(used.items()):
        comp = components.get(name)
        if comp is None:
            misses.append(f"{name} used by the patch is not in the DEF")
        elif comp["master"] != spare["master"]:
            misses.append(f"{name} used by the patch is {comp['master']} in the DEF, not {spare['master']}")
        else:
            if comp["status"] != "FIXED":
                misses.append(f"{name} is {comp['status'] or 'unplaced'} in the DEF, not FIXED")
            in_use[name] = spare
        cell = netlist.get(name)
        if cell is None:
            misses.append(f"{name} used by the patch is not in the netlist")
        elif cell[0] != spare["master"]:
            misses.append(f"{name} used by the patch is {cell[0]} in the netlist, not {spare['master']}")
    everyone = {**present, **in_use}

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
    if rows is not None:
        figures["spare_cells_used"] = len(in_use)

    # TIES
    # The used spares stay members of their groups. A tie net may load a pin that the patch puts
    # on it.
    members = collections.defaultdict(list)
    for name, spare in everyone.items():
        members[spare["group"]].append(name)
    tie_nets = {}
    for group, held in sorted(members.items()):
        for prefix, (pin, level) in TIE_PINS.items():
            net_name = f"{spare_plan.PREFIX}{group}_tie_{level}"
            cells = [n for n in held if everyone[n]["master"].startswith(prefix)]
            if len(cells) != 1:
                misses.append(f"group {group} has {len(cells)} {prefix} cells in the DEF")
                continue
            tie_nets[net_name] = (group, level, cells[0], pin)
            if (cells[0], pin) in moved:
                if layout.members.get(net_name):
                    misses.append(f"tie net {net_name} keeps {len(layout.members[net_name])} pins, "
                                  f"but the patch moves its tie cell {cells[0]} off it")
                continue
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
            elif (plain(inst), pin) in moved and moved[plain(inst), pin].to_net == net_name:
                continue
            elif everyone.get(inst, {}).get("group") != group or pin == "CLK":
                misses.append(f"tie net {net_name} loads {plain(inst)} {pin}, not a spare input of {group}")

    # SPARE INPUTS AND OUTPUTS
    # A pin that the patch moves is checked against the patch below.
    for name, spare in sorted(everyone.items()):
        master = spare["master"]
        if master not in directions:
            raise CheckError(f"no pin directions for {master} in the LEFs given")
        nets = layout.net_of.get(name, {})
        if not any(master.startswith(prefix) for prefix in TIE_PINS):
            for pin in layout.pins_of(master, "INPUT"):
                if pin == "CLK" or (name, pin) in moved:
                    continue
                expected = tie_net(spare, pin)
                if pin not in nets:
                    misses.append(f"{name} input {pin} is floating")
                elif nets[pin] != expected:
                    misses.append(f"{name} input {pin} is on {plain(nets[pin])}, not {expected}")
            for pin in layout.pins_of(master, "OUTPUT"):
                if pin not in nets or (name, pin) in moved:
                    continue
                others = [(i, p) for i, p in layout.members[nets[pin]] if (i, p) != (name, pin)]
                if others:
                    inst, other = others[0]
                    misses.append(f"{name} output {pin} drives {len(others)} other pins on {plain(nets[pin])} "
                                  f"(first {plain(inst)} {other})")

    # SPARE CLOCKS
    roots = root_muxes(layout, misses)
    for name, spare in sorted(everyone.items()):
        if "CLK" in layout.pins_of(spare["master"], "INPUT") and (name, "CLK") not in moved:
            reason = trace_clock(layout, name, spare["domain"], roots)
            if reason:
                misses.append(f"{name} CLK {reason}")

    # NETLIST AGREEMENT
    for name in sorted(everyone):
        if name not in netlist:
            continue
        def_nets = {pin: plain(net) for pin, net in layout.net_of.get(name, {}).items()}
        netlist_nets = {pin: net for pin, net in netlist[name][1].items()
                        if directions[everyone[name]["master"]].get(pin) in ("INPUT", "OUTPUT")}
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

    # PATCH
    # Every row's pin is on its new net in the DEF and the netlist and has left the old one. A used
    # spare's pin starts on its tie net (an input) or open (an output); its CLK starts on a leaf.
    if rows is not None:
        instances = {plain(name): name for name in components}
        nets_by_name = {plain(net): net for net in layout.members}
        for row in rows:
            where = f"patch line {row.line}"
            inst = instances.get(row.instance)
            if inst is None:
                misses.append(f"{where}: {row.instance} is not in the DEF")
                continue
            master = components[inst]["master"]
            direction = directions.get(master, {}).get(row.pin)
            if direction is None:
                misses.append(f"{where}: {row.instance} ({master}) has no pin {row.pin}")
                continue
            target = None if row.to_net == "-" else row.to_net
            net = layout.net_of.get(inst, {}).get(row.pin)
            if (plain(net) if net else None) != target:
                misses.append(f"{where}: {row.instance} {row.pin} is on {plain(net) if net else 'no net'} "
                              f"in the DEF, not {target or 'open'}")
            cell = netlist.get(row.instance)
            if cell is None:
                misses.append(f"{where}: {row.instance} is not in the netlist")
            elif cell[1].get(row.pin) != target:
                misses.append(f"{where}: {row.instance} {row.pin} is on {cell[1].get(row.pin) or 'no net'} "
                              f"in the netlist, not {target or 'open'}")
            old = nets_by_name.get(row.from_net)
            if old and (inst, row.pin) in layout.members[old]:
                misses.append(f"{where}: {row.instance} {row.pin} is still on {row.from_net} in the DEF")
            if target is None and direction == "INPUT":
                misses.append(f"{where}: input {row.pin} of {row.instance} is left floating")
            spare = in_use.get(row.instance)
            if spare and row.pin != "CLK":
                tie = next((level for prefix, (_, level) in TIE_PINS.items() if master.startswith(prefix)), None)
                if tie:
                    start = f"{spare_plan.PREFIX}{spare['group']}_tie_{tie}"
                else:
                    start = "-" if direction == "OUTPUT" else tie_net(spare, row.pin)
                if row.from_net != start:
                    misses.append(f"{where}: {row.instance} {row.pin} starts on {start}, not {row.from_net}")
        for net in sorted({row.to_net for row in rows} - {"-"}):
            if net in nets_by_name:
                drivers = layout.drivers(nets_by_name[net])
                if len(drivers) != 1:
                    misses.append(f"net {net} of the patch has {len(drivers)} drivers in the DEF")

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
    for group, held in members.items():
        boxes = []
        for name in held:
            x, y = components[name]["at"]
            width, height = sizes[everyone[name]["master"]]
            boxes.append((x / units, y / units, x / units + width, y / units + height))
        boxes = numpy.array(boxes)
        centres[group] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)

    def nearest(selection, group_names):
        target = numpy.array([centres[g] for g in group_names])
        best = numpy.full(len(selection), numpy.inf)
        for centre in target:
            best = numpy.minimum(best, numpy.abs(selection - centre).sum(axis=1))
        return best

    beyond = numpy.zeros(len(names), dtype=bool)
    farthest = 0.0
    if rows is None:
        # Kinds held by the same groups are measured once.
        kinds_by_holders = collections.defaultdict(list)
        for kind in KINDS:
            holders = tuple(sorted({present[n]["group"] for n in present if present[n]["kind"] == kind}))
            if holders:
                kinds_by_holders[holders].append(kind)
            else:
                misses.append(f"no group holds a {kind} spare")
        for holders, kinds in kinds_by_holders.items():
            reach = nearest(points, holders)
            far = reach > args.rule_um
            beyond |= far
            farthest = max(farthest, float(reach.max()))
            if far.any():
                worst = int(numpy.argmax(reach))
                misses.append(f"{int(far.sum())} cells lie beyond {args.rule_um:g} um of a group with a spare of kind "
                              f"{' '.join(kinds)} (farthest {plain(names[worst])} at {reach[worst]:.2f} um)")
    else:
        # After a patch the rule is measured for each kind over the unused spares. A kind that the
        # patch uses may fall short of the rule, which is spare depletion and reported only.
        used_kinds = {spare_plan.family(spare["kind"]) for spare in in_use.values()}
        reaches = {}
        for kind in dict.fromkeys(spare_plan.family(k) for k in KINDS):
            holders = tuple(sorted({s["group"] for s in present.values() if spare_plan.family(s["kind"]) == kind}))
            if not holders:
                if kind in used_kinds:
                    print(f"depletion: no unused {kind} spare is left")
                else:
                    misses.append(f"no group holds a {kind} spare")
                continue
            if holders not in reaches:
                reaches[holders] = nearest(points, holders)
            reach = reaches[holders]
            far = reach > args.rule_um
            beyond |= far
            farthest = max(farthest, float(reach.max()))
            figures[f"spare_rule_{kind}_farthest_um"] = f"{reach.max():.2f}"
            figures[f"spare_rule_{kind}_cells_beyond"] = int(far.sum())
            if far.any():
                worst = int(numpy.argmax(reach))
                finding = (f"{int(far.sum())} cells lie beyond {args.rule_um:g} um of an unused {kind} spare "
                           f"(farthest {plain(names[worst])} at {reach[worst]:.2f} um)")
                if kind in used_kinds:
                    print(f"depletion: {finding}")
                else:
                    misses.append(finding)
    figures["spare_rule_farthest_um"] = f"{farthest:.2f}"
    figures["spare_rule_cells_beyond"] = int(beyond.sum())

    try:
        domains, _ = spare_plan.clock_domains(design, cells)
    except SystemExit as error:
        raise CheckError(f"flop domains not found: {error}")
    # The rule of each kind covers the flops too. A spare flop of another domain can be taken into
    # use by moving its clock pin onto the local leaf in the same metal change, so the distance from
    # a flop to a group of its own domain is judged only for the domains given by --own-domain
    # (fe and fec for fde_engine, whose every fe_clk and fec_clk flop must have a spare flop of its
    # own domain within the rule) and reported for the others.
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
            finding = (f"{int(far.sum())} {domain} flops lie beyond {args.rule_um:g} um of a {domain} group "
                       f"(farthest {plain(flops[worst])} at {reach[worst]:.2f} um)")
            if domain in args.own_domain:
                misses.append(finding)
            else:
                print(f"note: {finding}")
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
def design_units(text):
    """Database units per micron of a DEF text."""
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise CheckError("self-test: no UNITS in the DEF")
    return match.group(1)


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


VICTIMS = ("nor2", "nand2", "inv_0", "xor2", "sdff")


def pick_victims(args, inventory, used):
    """The damages fall on the middle group, or the nearest one to it whose victims are all unused."""
    design = parse_def(args.def_file)
    layout = Connectivity(design, read_lefs(args.lef)[2])
    groups = sorted({spare["group"] for spare in inventory.values()})
    middle = len(groups) // 2
    whole = [group for index, group in sorted(enumerate(groups), key=lambda item: (abs(item[0] - middle), item[0]))
             if all(f"{spare_plan.PREFIX}{group}_{kind}" in inventory and f"{spare_plan.PREFIX}{group}_{kind}" not in used
                    for kind in VICTIMS)]
    if not whole:
        raise CheckError("self-test: no group holds every unused spare that the damages need")
    group = whole[0]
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


def patch_cases(args, def_text, netlist_text):
    """Damages of a patched layout: a used spare's input back on its tie net, and a patch row whose
    new net is another one."""
    rows = spare_plan.read_patch(args.patch)
    patch_text = Path(args.patch).read_text()
    directions = read_lefs(args.lef)[2]
    cases = []

    back = None
    for row in rows:
        match = SPARE_NAME.match(row.instance)
        if not match or match.group(3) not in KINDS or row.to_net == "-" or row.pin == "CLK":
            continue
        spare = {"group": match.group(1)}
        if (directions.get(MASTERS[match.group(3)], {}).get(row.pin) == "INPUT"
                and row.from_net == tie_net(spare, row.pin)):
            back = row
            break
    if back is None:
        cases.append(("a used spare's input back on its tie net", def_text, netlist_text, None, []))
    else:
        inst, pin, tie = back.instance, back.pin, back.from_net

        def retie(part):
            part = re.sub(rf"\( {re.escape(inst)} {pin} \) ?", "", part, count=1)
            return re.sub(rf"^(\s*- {re.escape(tie)} )", lambda m: f"{m.group(1)}( {inst} {pin} ) ", part,
                          count=1, flags=re.M)
        cases.append((
            f"{pin} of {inst} back on {tie}",
            edit_section(def_text, "NETS", retie),
            edit_instance(netlist_text, inst,
                          lambda head, body, tail: head + re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({tie})", body,
                                                                 count=1) + tail),
            None,
            [rf"^patch line {back.line}: {re.escape(inst)} {pin} is on {re.escape(tie)} in the DEF, "
             rf"not {re.escape(back.to_net)}$"]))

    row = next((r for r in rows if r.to_net != "-"), None)
    if row is None:
        cases.append(("a patch row with a wrong new net", def_text, netlist_text, None, []))
    else:
        others = [r.fields[3] for r in rows
                  if r.to_net not in ("-", row.to_net, row.from_net)]
        wrong = others[0] if others else f"{row.fields[3]}_wrong"
        lines = patch_text.splitlines(keepends=True)
        lines[row.line - 1] = ",".join(row.fields[:3] + [wrong, row.fields[4]]) + "\n"
        cases.append((
            f"patch line {row.line} with the new net {plain(wrong)} in place of {row.to_net}",
            def_text, netlist_text, "".join(lines),
            [rf"^patch line {row.line}: {re.escape(row.instance)} {row.pin} is on \S+ in the DEF, "
             rf"not {re.escape(plain(wrong))}$"]))
    return cases


def self_test(args):
    inventory = read_inventory(args.inventory)
    used = set(spare_plan.used_spares(spare_plan.read_patch(args.patch))) if args.patch else set()
    group, target, gated, (clocked, clock), site, components = pick_victims(args, inventory, used)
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
         None,
         [rf"^{deleted} of the inventory is not in the DEF$", rf"^{deleted} of the inventory is not in the netlist$"]),
        (f"input A of {floating} left floating",
         edit_section(def_text, "NETS", lambda part: re.sub(rf"\( {re.escape(floating)} A \) ?", "", part, count=1)),
         edit_instance(netlist_text, floating,
                       lambda head, body, tail: head + body.replace(f".A({low})", ".A()", 1) + tail),
         None,
         [rf"^{floating} input A is floating$"]),
        (f"output Y of {driving} on {target}",
         edit_section(def_text, "NETS", lambda part: re.sub(rf"^(\s*- {re.escape(target)} )",
                                                            lambda m: f"{m.group(1)}( {driving} Y ) ", part,
                                                            count=1, flags=re.M)),
         edit_instance(netlist_text, driving, lambda head, body, tail: f"{head}{body},\n    .Y({target}){tail}"),
         None,
         [rf"^{driving} output Y drives \d+ other pins on {re.escape(target)} "]),
        (f"{moved} moved {shift} database units east",
         edit_section(def_text, "COMPONENTS", move),
         netlist_text,
         None,
         [rf"^{moved} is at \({x + shift}, {y}\) "]),
        (f"CLK of {clocked} behind the clock gate output {gated}",
         edit_section(def_text, "NETS", lambda part: re.sub(
             rf"^(\s*- {re.escape(gated)} )", lambda m: f"{m.group(1)}( {clocked} CLK ) ",
             re.sub(rf"\( {re.escape(clocked)} CLK \) ?", "", part, count=1), count=1, flags=re.M)),
         edit_instance(netlist_text, clocked,
                       lambda head, body, tail: head + body.replace(f".CLK({clock})", f".CLK({gated})", 1) + tail),
         None,
         [rf"^{clocked} CLK is behind the clock gate "]),
    ]
    if args.own_domain:
        domain = args.own_domain[0]
        away = 100 * int(design_units(def_text))

        def move_domain(part):
            return re.sub(rf"^(\s*- {re.escape(spare_plan.PREFIX)}{domain}_\d+_\S+ \S+ \+ FIXED \( )(\d+) (\d+) \)",
                          lambda m: f"{m.group(1)}{int(m.group(2)) + away} {m.group(3)} )", part, flags=re.M)
        cases.append((f"every {domain} group moved 100 um east",
                      edit_section(def_text, "COMPONENTS", move_domain), netlist_text, None,
                      [rf"^\d+ {domain} flops lie beyond {args.rule_um:g} um of a {domain} group "]))
    if args.patch:
        cases += patch_cases(args, def_text, netlist_text)

    failed = 0
    good, _ = run(args)
    if good:
        print(f"self-test: the undamaged input fails: {good[0]}")
        failed += 1
    else:
        print("self-test: the undamaged input passes")
    for number, (label, bad_def, bad_netlist, bad_patch, expected) in enumerate(cases, 1):
        if bad_def == def_text and bad_netlist == netlist_text and bad_patch is None:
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
            if bad_patch is not None:
                case_args.patch = str(Path(folder) / "patch.csv")
                Path(case_args.patch).write_text(bad_patch)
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
    parser.add_argument("--patch", help="metal-only patch whose used spares have left the inventory")
    parser.add_argument("--own-domain", nargs="*", default=[], choices=sorted(DOMAIN_PORTS),
                        help="domains whose every flop must lie within the rule of a group of its own domain")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="spares-self-test", help="folder for the damaged copies")
    args = parser.parse_args()
    if args.self_test:
        try:
            return self_test(args)
        except (CheckError, OSError, ValueError) as error:
            print(f"MISS self-test could not run: {error}")
            print("FAIL spares self-test")
            return 1
    misses, figures = run(args)
    report(misses, figures)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
