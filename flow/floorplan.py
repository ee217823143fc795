#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROW = 0.27  # row height, um
SITE = 0.054  # site width, um
PIN_GRID = 0.048  # M4 track pitch: macro pins stay on track when y is a multiple
HALO = 2.0
EDGE_MIN = 14.0  # a macro is flush with a core edge or at least this far from it
STACK_GAP = 2 * HALO  # halos touch between stacked macros
MARGIN_Y = 2.16
MARGIN_X = 2 * MARGIN_Y  # keeps the core 2:1 like the die
PIN_LAYER = "M4"
PIN_PITCH = 0.096  # two M4 tracks
PIN_GROUP_GAP = 0.96  # twenty M4 tracks
CORE_ROWS = 449  # outline of RTL freeze and of the 1.1 GHz grade: core 242.46 x 121.23 um

# Scan twins of the functional flops; the asynchronously cleared DFFASRHQNx1 has none.
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1",
    "DFFLQNx2": "SDFLx2",
    "DFFLQNx3": "SDFLx3",
}

# Macro roles: master, instance name pattern, count. Column order is north to south.
ROLES = [
    ("input", "fakeregfile_64x64", r"u_inbuf\.", 2),
    ("output", "fakeregfile_32x46", r"u_outbuf\.", 1),
    ("phase", "fakeram7_64x28", r"u_bin\.g_phase", 2),
    ("tap_a", "fakeregfile_32x46", r"u_bin\.g_tap", 2),
    ("tap_b", "fakeregfile_32x46", r"u_lms\.g_tap", 2),
    ("spectra", "fakeram7_128x64", r"u_bin\.g_spec_half", 4),
    ("discard", "fakeram7_64x28", r"u_discard\.", 4),
    ("error", "fakeram7_64x28", r"u_errbuf\.", 2),
]


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def read_lef(path):
    """Masters with their size, and for blocks the edge that holds the signal pins."""
    masters = {}
    name = None
    pin = None
    use = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "block": False, "pins": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"]:
            masters[name]["block"] = True
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1].rstrip(";")
        elif words[0] == "RECT" and pin and use == "SIGNAL":
            masters[name]["pins"].append(tuple(float(w) for w in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return masters


def pin_edge(master):
    width, height = master["size"]
    edges = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for x1, y1, x2, y2 in master["pins"]:
        gaps = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
        edges[min(gaps, key=gaps.get)] += 1
    if edges["left"] and not (edges["right"] or edges["top"] or edges["bottom"]):
        return "left"
    if edges["right"] and not (edges["left"] or edges["top"] or edges["bottom"]):
        return "right"
    fail(f"signal pins on several edges: {edges}")


def orientation(master, facing):
    """R0 or MY, so that the pin edge faces east or west."""
    edge = pin_edge(master)
    if facing == "east":
        return "R0" if edge == "right" else "MY"
    return "R0" if edge == "left" else "MY"


def read_netlist(path):
    """Instance count of each master and the names of the macro instances."""
    counts = {}
    names = {}
    inst = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = inst.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        counts[master] = counts.get(master, 0) + 1
        names.setdefault(master, []).append(name)
    return counts, names



def read_ports(path):
    """Names of the top module's ports, one for each bit."""
    text = Path(path).read_text()
    top = text[:text.index("endmodule")]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", top, re.M):
        if msb:
            ports += [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
        else:
            ports.append(name)
    if not ports:
        fail(f"no ports found in {path}")
    return ports


def bits(ports, bus):
    """Bits of one bus in ascending order."""
    found = [p for p in ports if p.startswith(bus + "[")]
    return sorted(found, key=lambda p: int(p[len(bus) + 1:-1]))


def union_area(rects):
    """Area covered by a set of rectangles (x0, y0, x1, y1)."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right and r[3] > r[1])
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_gap(rect, side, rects, core):
    """Free distance from one side of rect (0 west, 1 east, 2 south, 3 north) to the core edge."""
    x0, y0, x1, y1 = rect
    if side == 0:
        gap = x0 - core[0]
    elif side == 1:
        gap = core[2] - x1
    elif side == 2:
        gap = y0 - core[1]
    else:
        gap = core[3] - y1
    for other in rects:
        if other == rect:
            continue
        ox0, oy0, ox1, oy1 = other
        if side in (0, 1):
            covers = oy0 <= y0 + 1e-3 and oy1 >= y1 - 1e-3
            near = (x0 - ox1) if side == 0 else (ox0 - x1)
        else:
            covers = ox0 <= x0 + 1e-3 and ox1 >= x1 - 1e-3
            near = (y0 - oy1) if side == 2 else (oy0 - y1)
        if covers and -1e-3 <= near <= 2 * HALO + 0.1:
            return edge_gap(other, side, rects, core)
    return gap


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan of fde_engine from the netlist and the LEF views.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=0.56, help="starting utilization target")
    parser.add_argument("--strip", type=float, default=0.2, help="share of the core width for the logic strip")
    parser.add_argument("--rows", type=int, default=CORE_ROWS, help="rows of the core, which is twice as wide as tall")
    parser.add_argument("--spares", help="spare-cell inventory, counted into the row density")
    parser.add_argument("--density-margin", type=float, default=0.08,
                        help="placement density above the starting row density, for the placer's inflation")
    parser.add_argument("--tcl", required=True, help="floorplan script to write")
    parser.add_argument("--pins", required=True, help="pin constraints to write")
    parser.add_argument("--mk", required=True, help="make include with the die and core areas")
    args = parser.parse_args()

    masters = {}
    for lef in args.lef:
        masters.update(read_lef(lef))
    counts, names = read_netlist(args.netlist)

    # AREA
    # The outline follows the rows given. Starting utilization counts the cells after the scan swap
    # and the macros against the core; the row density counts the same cells and the spares against
    # the rows outside the macros' halos and the channel blockages.
    cell_area = 0.0
    swap_area = 0.0
    macro_area = 0.0
    macros = {}
    for master, count in counts.items():
        if master not in masters:
            fail(f"no LEF for {master}")
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            macro_area += count * width * height
            macros[master] = names[master]
            continue
        cell_area += count * width * height
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            twin = masters[f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"]["size"]
            swap_area += count * (twin[0] * twin[1] - width * height)
    core_h = round(args.rows * ROW, 4)
    core_w = round(2 * core_h, 4)
    die_w = round(core_w + 2 * MARGIN_X, 4)
    die_h = round(core_h + 2 * MARGIN_Y, 4)
    x0, y0 = MARGIN_X, MARGIN_Y
    x1, y1 = x0 + core_w, y0 + core_h

    # MACRO ROLES
    placed = {}
    by_role = {}
    for role, master, pattern, count in ROLES:
        found = sorted(n for n in macros.get(master, []) if re.search(pattern, n) and n not in placed)
        if len(found) != count:
            fail(f"{role}: {len(found)} instances of {master} match {pattern}, expected {count}")
        for name in found:
            placed[name] = role
        by_role[role] = found
    missing = [n for m in macros.values() for n in m if n not in placed]
    if missing:
        fail(f"macros without a place: {missing}")

    spots = []  # name, master, x, y, orient
    stacks = []  # names of macros stacked on one pin edge, in order

    def master_of(name):
        return next(m for m, n in macros.items() if name in n)

    def size(name):
        return masters[master_of(name)]["size"]

    def add(name, x, y, facing):
        master = master_of(name)
        spots.append((name, master, round(x, 4), round(y, 4), orientation(masters[master], facing)))

    def stack_down(group, top, x_of, facing):
        """Macros stacked from top downwards with touching halos; returns the lowest edge."""
        y = top
        for name in group:
            width, height = size(name)
            y = snap(y - height, PIN_GRID)
            add(name, x_of(width), y, facing)
            y -= STACK_GAP
        stacks.append(list(group))
        return y + STACK_GAP

    def stack_up(group, bottom, x_of, facing):
        y = snap(bottom, PIN_GRID, up=True)
        for name in group:
            width, height = size(name)
            add(name, x_of(width), y, facing)
            y = snap(y + height + STACK_GAP, PIN_GRID, up=True)
        stacks.append(list(group))
        return y - STACK_GAP

    # north edge: macros are flush where the track grid allows it, else just below
    top = snap(y1, PIN_GRID)

    # input regfiles at the west edge, pins facing the logic
    input_low = stack_down(by_role["input"], top, lambda w: x0, "east")

    # output regfile at the east edge
    output_low = stack_down(by_role["output"], top, lambda w: snap(x1 - w, SITE), "west")

    # columns either side of the strip: half 0 west in MY, half 1 east in R0
    strip_w = snap(args.strip * core_w, SITE)
    strip_x0 = snap(x0 + (core_w - strip_w) / 2, SITE)
    strip_x1 = strip_x0 + strip_w
    spectra = by_role["spectra"]
    order = {}
    for side, half, banks in (("west", 0, spectra[:2]), ("east", 1, spectra[2:])):
        column = [by_role["phase"][half], by_role["tap_a"][half], banks[0], banks[1], by_role["tap_b"][half]]
        need = sum(size(n)[1] for n in column) + STACK_GAP * (len(column) - 1)
        if need > core_h:
            fail(f"the {side} column needs {need:.2f} um, the core is {core_h:.2f} um tall")
        order[side] = column
    for side, facing in (("west", "east"), ("east", "west")):
        column = order[side]
        if side == "west":
            x_of = lambda w: snap(strip_x0 - HALO - w, SITE)
        else:
            x_of = lambda w: snap(strip_x1 + HALO, SITE, up=True)
        # phase and tap A flush north, tap B flush south, the spectra banks between
        north = stack_down(column[:2], top, x_of, facing)
        south = stack_up(column[4:], y0, x_of, facing)
        free = north - south - sum(size(n)[1] for n in column[2:4])
        gap = max(STACK_GAP, (free - STACK_GAP) / 2)
        stack_down(column[2:4], north - gap, x_of, facing)
        stacks[-3:] = [stacks[-3] + stacks[-1] + stacks[-2]]

    # discard memories on the forward path, error memories on the return path
    east_col_x1 = max(x + size(n)[0] for n, m, x, y, o in spots if n in order["east"])
    output_x0 = min(x for n, m, x, y, o in spots if n in by_role["output"])
    lane = east_col_x1 + 0.5 * (output_x0 - east_col_x1)
    discard_w = max(size(n)[0] for n in by_role["discard"])
    discard_x = snap(min(lane, output_x0 - EDGE_MIN - discard_w), SITE)
    stack_down(by_role["discard"], top, lambda w: discard_x, "west")
    stack_up(by_role["error"], y0, lambda w: discard_x, "west")

    # CHANNELS
    # soft blockages over every gap between neighbours in one stack
    blockages = []
    box = {n: (x, y, x + masters[m]["size"][0], y + masters[m]["size"][1]) for n, m, x, y, o in spots}
    for stack in stacks:
        boxes = sorted((box[n] for n in stack), key=lambda b: b[1])
        for low, high in zip(boxes, boxes[1:]):
            if high[1] - low[3] > 1e-3:
                blockages.append((min(low[0], high[0]), low[3], max(low[2], high[2]), high[1]))

    # ROW DENSITY
    # Macros with their halos and the channel blockages keep their area from the rows.
    kept = [(max(bx0 - HALO, x0), max(by0 - HALO, y0), min(bx1 + HALO, x1), min(by1 + HALO, y1))
            for bx0, by0, bx1, by1 in box.values()] + blockages
    rows_area = core_w * core_h - union_area(kept)
    spare_area = 0.0
    if args.spares:
        for line in Path(args.spares).read_text().splitlines():
            fields = line.split(",")
            if line.startswith("#") or fields[0] == "group" or len(fields) < 5:
                continue
            if fields[4] not in masters:
                fail(f"no LEF for spare master {fields[4]}")
            spare_area += masters[fields[4]]["size"][0] * masters[fields[4]]["size"][1]
    row_density = (cell_area + swap_area + spare_area) / rows_area
    place_density = math.ceil(100 * (row_density + args.density_margin)) / 100

    # edge rule: a macro that a neighbour covers, halo to halo, counts from that neighbour
    boxes = list(box.values())
    for name in box:
        for side in range(4):
            gap = edge_gap(box[name], side, boxes, (x0, y0, x1, y1))
            if ROW <= gap < EDGE_MIN - 1e-3:
                fail(f"{name} stands {gap:.2f} um from a core edge")

    # PINS
    # the west edge beside the input regfiles and the east edge beside the output regfile are closed
    west_open = (y0 + 1.0, input_low - HALO - 1.0)
    east_open = (y0 + 1.0, output_low - HALO - 1.0)

    # OUTPUTS
    tcl = []
    tcl.append(f"# Written by flow/floorplan.py from {Path(args.netlist).name}; do not edit.")
    tcl.append(f"# cells {cell_area:.1f} um2, scan swap {swap_area:+.1f} um2, macros {macro_area:.1f} um2,")
    tcl.append(f"# core {core_w:.3f} x {core_h:.3f} um, utilization {100 * (cell_area + swap_area + macro_area) / (core_w * core_h):.2f}%")
    tcl.append("")
    tcl.append("set block [ord::get_db_block]")
    tcl.append("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    tcl.append("")
    tcl.append("# MACROS")
    tcl.append("proc macro_by_query {master name} {")
    tcl.append("  set inst [[ord::get_db_block] findInst $name]")
    tcl.append('  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {')
    tcl.append('    error "no $master named $name"')
    tcl.append("  }")
    tcl.append("  return $inst")
    tcl.append("}")
    for name, master, x, y, orient in spots:
        tcl.append(f"macro_by_query {master} {{{name}}}")
        tcl.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    tcl.append("")
    tcl.append("# HALOS")
    tcl.append("foreach inst [$block getInsts] {")
    tcl.append("  if {[[$inst getMaster] isBlock]} {")
    tcl.append("    $inst setPlacementStatus LOCKED")
    tcl.append(f"    set halo [expr {{round({HALO} * $dbu)}}]")
    tcl.append("    odb::dbBox_create $inst $halo $halo $halo $halo")
    tcl.append("  }")
    tcl.append("}")
    tcl.append("")
    tcl.append("# CHANNELS")
    for bx0, by0, bx1, by1 in blockages:
        tcl.append(
            f"[odb::dbBlockage_create $block [expr {{round({bx0:.3f} * $dbu)}}] [expr {{round({by0:.3f} * $dbu)}}]"
            f" [expr {{round({bx1:.3f} * $dbu)}}] [expr {{round({by1:.3f} * $dbu)}}]] setSoft"
        )
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    # Pins are placed one by one, north to south, from the data flow. The clock roots come first,
    # nearest the height of the core's centre where each trunk starts, then the input port with
    # its clock, the output clock and the scan ports. The output port leaves the east edge below
    # the output regfile, whose read side drives it.
    ports = read_ports(args.netlist)
    west = ["core_clk", "test_mode", "scan_clk", "core_rst_n", None,
            "fe_clk", "fe_rst_n", "in_valid", "in_ready", "in_sob", "in_pkt", *bits(ports, "in_data"), None,
            "fec_clk", "fec_rst_n", None,
            "scan_en", *[name for chain in range(len(bits(ports, "scan_in")))
                         for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]]
    east = ["out_valid", "out_sob", "out_status", *bits(ports, "out_data"), "out_credit", "out_link_up"]
    pins = ["# Written by flow/floorplan.py; do not edit.", ""]
    for names, x, span in ((west, 0.0, west_open), (east, die_w, east_open)):
        y = snap(span[1], PIN_GRID)
        for name in names:
            if name is None:
                y -= PIN_GROUP_GAP
                continue
            if name not in ports:
                fail(f"pin {name} is not a port of the netlist")
            if y < span[0]:
                fail(f"the pins do not fit on the edge below {span[1]:.2f} um")
            pins.append(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
            ports.remove(name)
            y = round(y - PIN_PITCH, 4)
    if ports:
        fail(f"ports without a place: {sorted(ports)}")
    Path(args.pins).write_text("\n".join(pins) + "\n")

    mk = [
        "# Written by flow/floorplan.py; do not edit.",
        f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}",
        f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}",
        f"export FDE_UTILIZATION = {args.utilization}",
        f"export FDE_STRIP = {strip_x0:.3f} {strip_x1:.3f}",
        f"# row density {row_density:.4f} (cells {cell_area + swap_area:.1f} and spares {spare_area:.1f} um2 over"
        f" {rows_area:.1f} um2 of rows) plus {args.density_margin:.2f}",
        f"export FDE_ROW_DENSITY = {row_density:.4f}",
        f"export PLACE_DENSITY = {place_density:.2f}",
    ]
    Path(args.mk).write_text("\n".join(mk) + "\n")
    utilization = (cell_area + swap_area + macro_area) / (core_w * core_h)
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
          f"starting utilization {100 * utilization:.2f}% (target {100 * args.utilization:.0f}%), "
          f"cells {cell_area:.0f} + scan {swap_area:.0f} + macros {macro_area:.0f} um2, "
          f"{len(spots)} macros, {len(blockages)} channel blockages, row density {100 * row_density:.2f}% "
          f"({rows_area:.0f} um2 of rows, spares {spare_area:.0f} um2), placement density {place_density:.2f}")


if __name__ == "__main__":
    main()
