#!/usr/bin/env python3
"""Plan the spare-cell groups from a placed layout and write the inventory that the flow places."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import numpy

import unit_map
from check_floorplan import parse_def
from own_cells import PHYSICAL, read_lef

# GROUP
# Two rows of cells, the lower row first, left to right: (kind, master). Tie cells feed every
# input of the group; the flops' asynchronous set and reset are tied high (inactive).
ROW_LOW = [
    ("sdff", "SDFHx1_ASAP7_75t_L"),
    ("dffr", "DFFASRHQNx1_ASAP7_75t_L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L"),
    ("tielo", "TIELOx1_ASAP7_75t_L"),
    ("buf", "BUFx4_ASAP7_75t_L"),
]
ROW_HIGH = [
    ("inv_0", "INVx2_ASAP7_75t_L"),
    ("inv_1", "INVx2_ASAP7_75t_L"),
    ("nand2", "NAND2x1_ASAP7_75t_L"),
    ("nor2", "NOR2x1_ASAP7_75t_L"),
    ("aoi22", "AOI22x1_ASAP7_75t_L"),
    ("oai22", "OAI22x1_ASAP7_75t_L"),
    ("ao22", "AO22x1_ASAP7_75t_L"),
    ("xor2", "XOR2x1_ASAP7_75t_L"),
    ("xnor2", "XNOR2x1_ASAP7_75t_L"),
]
PREFIX = "spare_"
DOMAINS = {"core_clk": "core", "fe_clk": "fe", "fec_clk": "fec"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_PASS = {"A": "Y", "CLK": "GCLK"}
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
KMEANS_ROUNDS = 30
# fe_clk or fec_clk flops that a group of that domain must have within the planning distance
DOMAIN_FLOPS = 8
CANDIDATES = 400


def fail(message):
    sys.exit(f"spare plan: {message}")


# LAYOUT
def load_cells(design, sizes, blocks, units):
    """Standard cells with their centres in um, and their pins by net."""
    cells = {}
    for name, comp in design["components"].items():
        master = comp["master"]
        if master in blocks or PHYSICAL.match(master) or comp["at"] is None or name.startswith(PREFIX):
            continue
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF given")
        width, height = sizes[master]
        x, y = comp["at"]
        cells[name] = {"master": master, "x": x / units + width / 2, "y": y / units + height / 2,
                       "area": width * height}
    return cells


def clock_domains(design, cells):
    """Domain of every flop, found by walking its clock net back to a clock port buffer."""
    driver = {}
    pins = collections.defaultdict(dict)
    for net, connections in design["nets"]:
        for inst, pin in connections:
            pins[inst][pin] = net
            if pin in ("Y", "GCLK"):
                driver[net] = inst
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    port_net = {}
    for port, domain in DOMAINS.items():
        buffer = f"{port}_port_buffer"
        if "Y" not in pins.get(buffer, {}):
            fail(f"no clock port buffer {buffer}")
        port_net[pins[buffer]["Y"]] = domain

    def root_of(net):
        for _ in range(64):
            inst = driver.get(net)
            if inst is None:
                return None
            master = masters[inst]
            if CLOCK_CELL.match(master):
                net = pins[inst].get("CLK" if master.startswith("ICG") else "A")
                continue
            found = {port_net[n] for n in pins[inst].values() if n in port_net}
            return found.pop() if len(found) == 1 else None
        return None

    domains = {}
    for name, cell in cells.items():
        if FLOP.match(cell["master"]) and "CLK" in pins.get(name, {}):
            domain = root_of(pins[name]["CLK"])
            if domain is None:
                fail(f"clock of flop {name} reaches no functional clock port")
            domains[name] = domain
    return domains, pins


def unit_labels(design, cells, pins):
    names = sorted(cells)
    index = {name: number for number, name in enumerate(names)}
    members = collections.defaultdict(list)
    for name in names:
        for pin, net in pins.get(name, {}).items():
            if pin not in unit_map.IGNORED_PINS:
                members[net].append(index[name])
    plain = [name.replace("\\", "") for name in names]
    named = lambda cell: not re.fullmatch(r"_\d+_", plain[cell])
    labels, _ = unit_map.assign(plain, [sorted(set(m)) for m in members.values()], named)
    return {names[cell]: labels.get(cell, "top") for cell in range(len(names))}


# CENTRES
def kmeans(points, count):
    """Area-weighted centres of points (x, y, weight), seeded by farthest points from the mean."""
    data = numpy.array(points, dtype=float)
    xy, weight = data[:, :2], data[:, 2]
    centres = [tuple(numpy.average(xy, axis=0, weights=weight))]
    reach = numpy.abs(xy - centres[0]).sum(axis=1)
    while len(centres) < count:
        far = int(numpy.argmax(reach))
        centres.append(tuple(xy[far]))
        reach = numpy.minimum(reach, numpy.abs(xy - xy[far]).sum(axis=1))
    centres = numpy.array(centres)
    for _ in range(KMEANS_ROUNDS):
        nearest = numpy.argmin(numpy.abs(xy[:, None, :] - centres[None, :, :]).sum(axis=2), axis=1)
        for k in range(len(centres)):
            members = nearest == k
            if members.any():
                centres[k] = numpy.average(xy[members], axis=0, weights=weight[members])
    return [tuple(c) for c in centres]


class Reach:
    """Distance of each point to its nearest group, kept as groups are added."""

    def __init__(self, points):
        self.xy = numpy.array([p[:2] for p in points], dtype=float)
        self.best = numpy.full(len(points), numpy.inf)

    def add(self, centre):
        self.best = numpy.minimum(self.best, numpy.abs(self.xy - centre).sum(axis=1))

    def worst(self):
        index = int(numpy.argmax(self.best))
        return index, float(self.best[index])

    def cover(self, index, rule):
        """Among the uncovered points within the rule of point index, the one whose diamond of
        that size holds the most uncovered points; so a new group covers the farthest point and
        as many more as it can."""
        open_points = self.xy[self.best > rule]
        near = open_points[numpy.abs(open_points - self.xy[index]).sum(axis=1) <= rule]
        step = max(1, len(near) // CANDIDATES)
        candidates = near[::step]
        counts = [(numpy.abs(open_points - c).sum(axis=1) <= rule).sum() for c in candidates]
        return tuple(candidates[int(numpy.argmax(counts))])


# INVENTORY
HEADER = "group,domain,unit,instance,master,x,y,orient"


def kept_lines(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        fail(f"{path} has no inventory header")
    return lines[1:]


# PATCH
# A metal-only patch moves one pin of one instance per row, from the net it was on ("-" for an
# open output) to its new net ("-" leaves it open). Names are compared without the DEF's
# escapes, so a name may be written as the DEF or the netlist writes it.
PATCH_HEADER = "instance,pin,from_net,to_net,function"
PATCH_NAME = re.compile(r"^[^\s,();\"]+$")
PATCH_PIN = re.compile(r"^[A-Za-z_]\w*$")
PatchRow = collections.namedtuple("PatchRow", "line instance pin from_net to_net function fields")


class PatchError(ValueError):
    pass


def read_patch(path):
    if not Path(path).is_file():
        raise PatchError(f"no patch {path}")
    rows = []
    header = False
    moved = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not header:
            if text != PATCH_HEADER:
                raise PatchError(f"{path}:{number} is not the header {PATCH_HEADER}")
            header = True
            continue
        fields = [field.strip() for field in text.split(",", 4)]
        if (len(fields) != 5 or not all(PATCH_NAME.match(f) for f in fields[:4])
                or not PATCH_PIN.match(fields[1]) or fields[0] == "-"):
            raise PatchError(f"{path}:{number} not parsed: {text}")
        instance, pin, from_net, to_net = (field.replace("\\", "") for field in fields[:4])
        if from_net == to_net:
            raise PatchError(f"{path}:{number} moves nothing: {text}")
        if (instance, pin) in moved:
            raise PatchError(f"{path}:{number} moves {instance} {pin} again (line {moved[instance, pin]})")
        moved[instance, pin] = number
        rows.append(PatchRow(number, instance, pin, from_net, to_net, fields[4], fields))
    if not header:
        raise PatchError(f"{path} has no header {PATCH_HEADER}")
    return rows


def family(kind):
    """Kind of a spare for the distance rule: the two inverters of a group are one kind."""
    return "inv" if kind.startswith("inv_") else kind


def used_spares(rows):
    return sorted({row.instance for row in rows if row.instance.startswith(PREFIX)})


def drop_used(keep, patch, out):
    """Write the kept inventory less the spares that the patch uses, its header noting the patch."""
    try:
        rows = read_patch(patch)
    except PatchError as error:
        fail(str(error))
    if not Path(keep).is_file():
        fail(f"no inventory {keep}")
    lines = Path(keep).read_text().splitlines()
    if HEADER not in lines:
        fail(f"{keep} has no inventory header")
    start = lines.index(HEADER)
    comments, entries = lines[:start], [line for line in lines[start + 1:] if line]
    groups = {}
    for line in entries:
        fields = line.split(",")
        if len(fields) != 8 or line.startswith("#"):
            fail(f"unparsed inventory line {line!r}")
        groups[fields[3]] = fields[0]
    used = used_spares(rows)
    missing = [name for name in used if name not in groups]
    if missing:
        fail(f"{patch} uses {len(missing)} spares that {keep} does not list: {' '.join(missing)}")
    kinds = collections.Counter(family(name[len(f"{PREFIX}{groups[name]}_"):]) for name in used)
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    note = (f"# The metal-only patch {patch} uses {len(used)} spares ({counts or 'none'}), "
            f"which left the inventory.")
    kept = [line for line in entries if line.split(",")[3] not in used]
    Path(out).write_text("\n".join(comments + [note, HEADER] + kept) + "\n")
    print(f"{len(used)} spares used by {patch} left the inventory, {len(kept)} cells kept")


def read_inventory(path):
    """Groups of an inventory by name: domain, unit and the lower-left corner of the lower row."""
    groups = {}
    for line in kept_lines(path):
        fields = line.split(",")
        if len(fields) != 8:
            fail(f"unparsed inventory line {line!r}")
        group, domain, unit, _, _, x, y, _ = fields
        corner = (int(x), int(y))
        entry = groups.setdefault(group, {"name": group, "domain": domain, "unit": unit, "corner": corner,
                                          "reason": "kept"})
        entry["corner"] = (min(entry["corner"][0], corner[0]), min(entry["corner"][1], corner[1]))
    return groups


# SITES
class Rows:
    """Free sites of the floorplan: rows less fixed cells, macros with halos and blockages."""

    def __init__(self, design, sizes, units):
        self.units = units
        site_width = None
        self.rows = collections.defaultdict(list)
        for words in design["rows"]:
            site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
            count, step = int(words[7]), int(words[11])
            site_width = step
            self.rows[y].append([x, x + count * step, orient])
        self.site = site_width
        self.height = round(0.27 * units)
        self.taken = collections.defaultdict(list)
        for name, comp in design["components"].items():
            if comp["status"] != "FIXED" or comp["master"] not in sizes:
                continue
            width, height = sizes[comp["master"]]
            x, y = comp["at"]
            halo = comp["halo"] or (0, 0, 0, 0)
            self.block(x - halo[0], y - halo[1], x + round(width * units) + halo[2],
                       y + round(height * units) + halo[3])
        for words in design["blockages"]:
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            if "PLACEMENT" in words and len(numbers) >= 4:
                self.block(*numbers[:4])

    def block(self, x0, y0, x1, y1):
        for y in self.rows:
            if y < y1 and y + self.height > y0:
                self.taken[y].append((x0, x1))

    def free(self, y, x0, x1):
        if not any(r[0] <= x0 and x1 <= r[1] for r in self.rows.get(y, [])):
            return False
        return all(x1 <= a or x0 >= b for a, b in self.taken[y])

    def hold(self, x, y, width, gap):
        """Mark a kept group's two rows as taken."""
        width_dbu = math.ceil(width * self.units / self.site) * self.site
        for row_y in (y, y + self.height):
            self.taken[row_y].append((x - gap, x + width_dbu + gap))

    def orient(self, y, x):
        return next(r[2] for r in self.rows[y] if r[0] <= x < r[1])

    def place(self, cx, cy, width, gap):
        """Lower-left corner of the free two-row slot of this width nearest to (cx, cy), in dbu."""
        width_dbu = math.ceil(width * self.units / self.site) * self.site
        ys = sorted(self.rows, key=lambda y: abs(y + self.height - cy * self.units))
        best = None
        for y in ys[:200]:
            if y + self.height not in self.rows:
                continue
            for row in self.rows[y]:
                start = row[0] + round((cx * self.units - width_dbu / 2 - row[0]) / self.site) * self.site
                for shift in range(0, 4000):
                    for sign in (1, -1):
                        x = start + sign * shift * self.site
                        if x < row[0] or x + width_dbu > row[1]:
                            continue
                        if self.free(y, x - gap, x + width_dbu + gap) and \
                                self.free(y + self.height, x - gap, x + width_dbu + gap):
                            cost = abs(x + width_dbu / 2 - cx * self.units) + abs(y + self.height - cy * self.units)
                            if best is None or cost < best[0]:
                                best = (cost, x, y)
                            break
                    else:
                        continue
                    break
            if best and abs(y + self.height - cy * self.units) > best[0]:
                break
        if best is None:
            fail(f"no free slot near ({cx:.1f}, {cy:.1f})")
        _, x, y = best
        self.taken[y].append((x, x + width_dbu))
        self.taken[y + self.height].append((x, x + width_dbu))
        return x, y


def main():
    parser = argparse.ArgumentParser(description="plan the spare-cell groups")
    parser.add_argument("--layout", help="placed DEF of the engine without spares")
    parser.add_argument("--floorplan", help="floorplan DEF that the spares go into")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--distance-um", type=float, help="planning distance, Manhattan")
    parser.add_argument("--rule-um", type=float, help="distance rule of the signed-off layout")
    parser.add_argument("--cells-per-group", type=int, help="standard cells of a unit for each group seeded in it")
    parser.add_argument("--gap-um", type=float, default=1.08, help="free sites kept beside a group")
    parser.add_argument("--source", help="what the layout is, for the inventory's header")
    parser.add_argument("--domain-cover", action="store_true",
                        help="with --keep, add fe_clk and fec_clk groups where a flop of that domain has none within the distance")
    parser.add_argument("--domain-groups", type=int, default=1,
                        help="groups seeded among the flops of fe_clk and of fec_clk, each")
    parser.add_argument("--keep", help="inventory whose groups stay as they are; groups are only added")
    parser.add_argument("--used", metavar="PATCH",
                        help="metal-only patch; the kept inventory is written less the spares it uses, nothing planned")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.used:
        if not args.keep:
            parser.error("--used needs --keep, the inventory that the patch was made on")
        drop_used(args.keep, args.used, args.out)
        return
    missing = [option for option in ("layout", "floorplan", "lef", "distance_um", "rule_um", "cells_per_group", "source")
               if getattr(args, option) is None]
    if missing:
        parser.error(f"a plan needs --{' --'.join(m.replace('_', '-') for m in missing)}")

    sizes, _, blocks = read_lef(args.lef)
    layout = parse_def(args.layout)
    units = layout["units"]
    cells = load_cells(layout, sizes, blocks, units)
    if not cells:
        fail(f"no standard cells in {args.layout}")
    domains, pins = clock_domains(layout, cells)
    labels = unit_labels(layout, cells, pins)

    floorplan = parse_def(args.floorplan)
    if floorplan["units"] != units:
        fail("layout and floorplan differ in units")
    rows = Rows(floorplan, sizes, units)
    width = max(sum(sizes[m][0] for _, m in ROW_LOW), sum(sizes[m][0] for _, m in ROW_HIGH))
    gap = round(args.gap_um * units / rows.site) * rows.site

    def settle(group):
        x, y = rows.place(*group["centre"], width, gap)
        group["corner"] = (x, y)
        group["place"] = ((x + width * units / 2) / units, (y + rows.height) / units)
        return group

    # SEEDS
    # Core groups follow each unit's logic, one for every so many cells, at the area-weighted
    # centres of its cells; the fe and fec groups start at their flops. Groups of a kept
    # inventory stay at their sites and replace the seeds.
    groups = []
    kept = []
    if args.keep:
        kept = read_inventory(args.keep)
        for name, group in kept.items():
            rows.hold(*group["corner"], width, gap)
            group["place"] = ((group["corner"][0] + width * units / 2) / units, (group["corner"][1] + rows.height) / units)
            groups.append(group)
    by_unit = collections.defaultdict(list)
    for name, cell in cells.items():
        by_unit[labels[name]].append((cell["x"], cell["y"], cell["area"]))
    for unit, points in sorted(by_unit.items()) if not kept else []:
        count = max(1, round(len(points) / args.cells_per_group))
        for centre in kmeans(points, count):
            groups.append(settle({"domain": "core", "unit": unit, "centre": centre, "reason": "unit"}))
    for domain in ("fe", "fec") if not kept else []:
        points = [(cells[n]["x"], cells[n]["y"], 1.0) for n, d in domains.items() if d == domain]
        if not points:
            fail(f"no {domain} flops")
        for centre in kmeans(points, min(args.domain_groups, len(points))):
            groups.append(settle({"domain": domain, "unit": "flops", "centre": centre, "reason": "domain"}))

    # COVERAGE
    # Where a cell lies farther than the distance from every group, a group is added at the point
    # that covers the most cells, and likewise for a core_clk flop without a core group.
    def cover(points, holders, domain="core"):
        reach = Reach(points)
        for group in holders:
            reach.add(group["place"])
        while True:
            index, far = reach.worst()
            if far <= args.distance_um:
                return
            worst = points[index]
            groups.append(settle({"domain": domain, "unit": labels[worst[2]] if domain == "core" else "flops",
                                  "centre": reach.cover(index, args.distance_um),
                                  "reason": "cover" if domain == "core" else "domain cover"}))
            reach.add(groups[-1]["place"])

    everything = [(c["x"], c["y"], name) for name, c in cells.items()]
    cover(everything, groups)
    core_flops = [(cells[n]["x"], cells[n]["y"], n) for n, d in domains.items() if d == "core"]
    cover(core_flops, [g for g in groups if g["domain"] == "core"])

    # DOMAINS
    # An fe_clk or fec_clk seed (not a kept group) keeps its domain only among that domain's flops; elsewhere its
    # spare flops would stretch that tree to reach them, so it becomes a core_clk group. Then every
    # fe_clk and fec_clk flop must have a group of its own domain within the distance: where one
    # has none, a group of that domain is added at the point that covers the most such flops, and
    # it keeps its domain however few flops it serves.
    for group in groups:
        if group["domain"] in ("fe", "fec") and group.get("reason") == "domain":
            near = sum(1 for n, d in domains.items() if d == group["domain"] and
                       abs(cells[n]["x"] - group["place"][0]) + abs(cells[n]["y"] - group["place"][1]) <= args.distance_um)
            if near < DOMAIN_FLOPS:
                group["domain"] = "core"
                group.pop("name", None)

    if not kept or args.domain_cover:
        for domain in ("fe", "fec"):
            flops = [(cells[n]["x"], cells[n]["y"], n) for n, d in domains.items() if d == domain]
            cover(flops, [g for g in groups if g["domain"] == domain], domain)

    # INVENTORY
    numbers = collections.Counter()
    for group in groups:
        if "name" in group:
            numbers[group["domain"]] = max(numbers[group["domain"]], int(group["name"].rsplit("_", 1)[1]) + 1)
    lines = []
    for group in sorted(groups, key=lambda g: ("name" not in g, g.get("name", ""), g["domain"], g["corner"][1], g["corner"][0])):
        x, y = group["corner"]
        name = group.get("name") or f"{group['domain']}_{numbers[group['domain']]:02d}"
        if "name" not in group:
            numbers[group["domain"]] += 1
        for row_y, members in ((y, ROW_LOW), (y + rows.height, ROW_HIGH)):
            orient = rows.orient(row_y, x)
            at = x
            for kind, master in members:
                lines.append(f"{name},{group['domain']},{group['unit']},{PREFIX}{name}_{kind},{master},{at},{row_y},{orient}")
                at += round(sizes[master][0] * units)

    # RULE AS PLANNED
    reach = Reach(everything)
    for group in groups:
        reach.add(group["place"])
    farthest = reach.worst()[1]
    for domain in ("core", "fe", "fec"):
        flops = [(cells[n]["x"], cells[n]["y"]) for n, d in domains.items() if d == domain]
        own = Reach(flops)
        for group in groups:
            if group["domain"] == domain:
                own.add(group["place"])
        print(f"{domain}: {sum(1 for g in groups if g['domain'] == domain)} groups, {len(flops)} flops, "
              f"farthest flop {own.worst()[1]:.2f} um")
    group_area = sum(sizes[m][0] * sizes[m][1] for _, m in ROW_LOW + ROW_HIGH)
    print(f"groups {len(groups)} ({len(kept)} kept, {sum(1 for g in groups if g['reason'] == 'cover')} added for coverage, "
          f"{sum(1 for g in groups if g['reason'] == 'domain cover')} for fe_clk and fec_clk flops), "
          f"cells {len(lines)}, area {group_area * len(groups):.2f} um2, farthest cell {farthest:.2f} um "
          f"(planned within {args.distance_um} um)")

    header = [
        f"# Spare-cell inventory, generated by scripts/spare_plan.py (make spare-plan) from {args.source}.",
        f"# Planned within {args.distance_um} um (Manhattan) of the cells for the rule of {args.rule_um} um on the signed-off layout;",
        f"# one seed group per {args.cells_per_group} cells of a unit where no inventory is kept.",
        "# x and y are the lower-left corner in database units; every instance is placed FIXED.",
        HEADER,
    ]
    Path(args.out).write_text("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
