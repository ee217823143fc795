"""Pictures of the routed engine: standard cells by unit, the core_clk tree and the spare cells."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

import unit_map

# CELL CLASSES
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_NAME = re.compile(r"^(FILLER_|PHY_EDGE_|TAP_)")
REPAIR = re.compile(r"^(hold|rebuffer|input|output|load_slew)\d+$")

MACRO_ROLES = [
    ("u_inbuf.u_regfile", "input"),
    ("u_outbuf.u_regfile", "output"),
    ("u_datapath.u_bin.g_phase", "phase"),
    ("u_datapath.u_bin.g_tap", "taps A"),
    ("u_datapath.u_lms.g_tap", "taps B"),
    ("u_datapath.u_bin.g_spec", "spectra"),
    ("u_datapath.u_discard.", "discard"),
    ("u_datapath.u_errbuf.", "error"),
]

# COLOURS
UNIT_COLOURS = {
    "input": 0x1f77b4,
    "fft": 0xff7f0e,
    "bin": 0x2ca02c,
    "ifft": 0xd62728,
    "error": 0x9467bd,
    "output": 0x8c564b,
    "top": 0x17becf,
}
CLOCK_COLOUR = 0x111111
REPAIR_COLOUR = 0xbbbbbb
MACRO_FILL = 0xf2f2f2
INK = 0x000000
ROOT_COLOUR = 0xb00000
BRANCH_COLOURS = [0xff7f0e, 0xbcbd22, 0x2ca02c, 0x17becf, 0x9467bd, 0xe377c2]
LEAF_COLOUR = 0x9ec3e6
LEAF_BUFFER_COLOUR = 0x1f4e9c
PIN_COLOUR = 0xe00000
CELL_COLOUR = 0xd9d9d9
SPARE_COLOURS = {"core": 0xd62728, "fe": 0x1f77b4, "fec": 0x2ca02c}
SPARE = re.compile(r"^spare_(core|fe|fec)_(\d+)_")

UM = 1000


# LEF AND DEF
def read_lef(paths):
    """Size of every macro and the pin rectangles of the block macros, in DEF units."""
    sizes, pins = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (round(float(words[1]) * UM), round(float(words[3]) * UM))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                x1, y1, x2, y2 = (round(float(value) * UM) for value in words[1:5])
                pins[macro][pin] = (x1, y1, x2, y2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    """Die, placed components and nets; the routes are kept for clock nets only."""
    die = None
    components = {}
    nets = []
    section = None
    statement = []
    member = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                die = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "COMPONENTS":
            fields = text.split()
            name, master = fields[1].replace("\\", ""), fields[2]
            where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if where:
                components[name] = (master, int(where.group(1)), int(where.group(2)), where.group(3))
        else:
            head, _, rest = text.partition(" + ")
            name = head.split()[1].replace("\\", "")
            pins = [(inst.replace("\\", ""), pin) for inst, pin in member.findall(head) if inst != "PIN"]
            use = re.search(r"\+ USE (\w+)", text)
            use = use.group(1) if use else "SIGNAL"
            routes = rest if use == "CLOCK" else ""
            nets.append((name, use, pins, routes))
    if die is None or not components or not nets:
        sys.exit(f"{path}: no die area, components or nets read")
    return die, components, nets


def segments(routes):
    """Wire segments of a DEF route, as (layer, x1, y1, x2, y2)."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    found = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", routes):
        words = part.split()
        if not words or "RECT" in words:
            continue
        layer = words[0]
        last = None
        for x, y in point.findall(part):
            if last is None:
                current = (int(x), int(y))
            else:
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                found.append((layer, last[0], last[1], current[0], current[1]))
            last = current
    return found


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_point(component, sizes, rect):
    master, x, y, orient = component
    width, height = sizes[master]
    px, py = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


# DRAWING
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / UM
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, colour, fill=True, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, colour if frame is None else frame, width))
        return index

    def shapes(self, layer):
        return self.top.shapes(layer)

    def label(self, layer, string, x, y, height, rotate=False, centre=True):
        mag = height / (self.text.dheight() * UM)
        region = self.text.text(string, self.layout.dbu, mag, False, 0.04 * height / UM)
        region.transform(db.ICplxTrans(1.0, 90.0 if rotate else 0.0, False, 0, 0))
        box = region.bbox()
        if centre:
            region.move(x - box.center().x, y - box.center().y)
        else:
            region.move(x - box.left, y - box.bottom)
        self.shapes(layer).insert(region)
        return region.bbox()

    def render(self, path, view_box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, fill, frame, line in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0 if fill else 1
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        height = round(width * view_box.height() / view_box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, view_box.to_dtype(self.layout.dbu), False)


def title(args, subject):
    return f"fde_engine, run {args.run}: {subject}" if args.run else f"fde_engine: {subject}"


def macro_role(name):
    for prefix, role in MACRO_ROLES:
        if name.startswith(prefix):
            return role
    return ""


def draw_macros(canvas, components, sizes, macro_names, fill_layer, frame_layer, text_layer):
    for name in macro_names:
        box = box_of(components[name], sizes)
        canvas.shapes(fill_layer).insert(box)
        canvas.shapes(frame_layer).insert(box)
        role = macro_role(name)
        tall = box.height() > 1.5 * box.width()
        length, across = (box.height(), box.width()) if tall else (box.width(), box.height())
        height = min(3.6 * UM, 0.62 * across, 0.85 * length / (0.62 * max(len(role), 1)))
        canvas.label(text_layer, role, box.center().x, box.center().y, height, rotate=tall)


def legend(canvas, entries, left, top, columns, column_width, size):
    """Swatch and text rows below the die; entries are (layer, text)."""
    rows = (len(entries) + columns - 1) // columns
    for number, (layer, text) in enumerate(entries):
        column, row = divmod(number, rows)
        x = left + column * column_width
        y = round(top - (row + 1) * 1.6 * size)
        canvas.shapes(layer).insert(db.Box(x, y, round(x + 1.6 * size), round(y + size)))
        canvas.label(canvas.ink, text, round(x + 2.2 * size), y, size, centre=False)
    return round(top - (rows + 0.6) * 1.6 * size)


# UNITS PICTURE
def units_picture(args, die, components, nets, sizes, width):
    macros = sorted(name for name, (master, *_) in components.items() if unit_map.MACRO.match(master))
    cells = [name for name, (master, *_) in components.items()
             if not PHYSICAL.match(master) and not PHYSICAL_NAME.match(name) and name not in macros]
    index = {name: number for number, name in enumerate(cells)}

    clock_cells = set()
    members = []
    for name, use, pins, _ in nets:
        if use == "CLOCK":
            clock_cells.update(inst for inst, pin in pins if inst in index and not inst.startswith("u_"))
            continue
        members.append(sorted({index[inst] for inst, pin in pins
                               if inst in index and pin not in unit_map.IGNORED_PINS}))
    labels, rounds = unit_map.assign(cells, members, lambda cell: cells[cell].startswith("u_"))

    canvas = Canvas()
    canvas.ink = canvas.layer(INK)
    group_layers = {group: canvas.layer(UNIT_COLOURS[group]) for group, _, _ in unit_map.GROUPS}
    repair_layer = canvas.layer(REPAIR_COLOUR)
    clock_layer = canvas.layer(CLOCK_COLOUR)
    macro_fill = canvas.layer(MACRO_FILL)
    macro_frame = canvas.layer(INK, fill=False, width=2)
    die_frame = canvas.layer(INK, fill=False, width=2)
    text_layer = canvas.layer(INK)

    counts = collections.Counter()
    regions = collections.defaultdict(db.Region)
    unreached = 0
    for number, name in enumerate(cells):
        if name in clock_cells:
            key = "clock"
        elif REPAIR.match(name):
            key = "repair"
        else:
            key = unit_map.GROUP_OF[labels.get(number, "top")]
            unreached += number not in labels
        counts[key] += 1
        regions[key].insert(box_of(components[name], sizes))

    # Close the gaps left by fill cells, so that each unit reads as an area; buffers go on top.
    gap_x, gap_y = round(1.5 * UM), round(0.3 * UM)
    for group, _, _ in unit_map.GROUPS:
        area = regions[group].merged().sized(gap_x, gap_y, 2).sized(-gap_x, -gap_y, 2)
        canvas.shapes(group_layers[group]).insert(area)
    canvas.shapes(repair_layer).insert(regions["repair"])
    canvas.shapes(clock_layer).insert(regions["clock"])
    canvas.shapes(die_frame).insert(db.Box(*die))
    draw_macros(canvas, components, sizes, macros, macro_fill, macro_frame, text_layer)

    size = 3.6 * UM
    entries = [(group_layers[group], f"{title} ({counts[group]:,})") for group, title, _ in unit_map.GROUPS]
    entries.append((clock_layer, f"clock tree buffers ({counts['clock']:,})"))
    entries.append((repair_layer, f"repair buffers ({counts['repair']:,})"))
    entries.append((macro_frame, f"SRAM and regfile macros ({len(macros)})"))
    bottom = legend(canvas, entries, die[0], die[1] - 2 * UM, 2, 128 * UM, size)
    notes = ["Registers and macros belong to a unit by name. Other cells take the unit that most of",
             "their neighbours on shared nets have (an estimate). Counts are cells of the routed layout."]
    for line, note in enumerate(notes):
        canvas.label(canvas.ink, note, die[0], round(bottom - (line + 1) * 1.5 * 3.3 * UM), 3.3 * UM, centre=False)
    canvas.label(canvas.ink, title(args, "standard cells by unit"),
                 die[0], die[3] + 2 * UM, 4.5 * UM, centre=False)

    view_box = db.Box(die[0] - 2 * UM, round(bottom - 4 * 3.3 * UM), die[2] + 2 * UM, die[3] + 8 * UM)
    canvas.render(args.units, view_box, width)
    print(f"units: {len(cells)} cells, " + ", ".join(f"{key} {value}" for key, value in counts.items())
          + f", unit cells without a labelled neighbour {unreached}")


# SPARE CELLS PICTURE
def spares_picture(args, die, components, sizes, width):
    canvas = Canvas()
    canvas.ink = canvas.layer(INK)
    cell_layer = canvas.layer(CELL_COLOUR)
    spare_layers = {domain: canvas.layer(colour) for domain, colour in SPARE_COLOURS.items()}
    macro_fill = canvas.layer(MACRO_FILL)
    macro_frame = canvas.layer(INK, fill=False, width=2)
    die_frame = canvas.layer(INK, fill=False, width=2)
    text_layer = canvas.layer(INK)

    macros = sorted(name for name, (master, *_) in components.items() if unit_map.MACRO.match(master))
    groups = collections.defaultdict(db.Region)
    cells = db.Region()
    for name, component in components.items():
        if PHYSICAL.match(component[0]) or PHYSICAL_NAME.match(name) or name in macros:
            continue
        match = SPARE.match(name)
        if match:
            groups[match.groups()].insert(box_of(component, sizes))
        else:
            cells.insert(box_of(component, sizes))
    if not groups:
        sys.exit("no spare cells in the layout")
    canvas.shapes(cell_layer).insert(cells)
    # Each group is drawn 1 um larger on every side, so that it shows at the picture's scale.
    counts = collections.Counter()
    for (domain, _), region in groups.items():
        canvas.shapes(spare_layers[domain]).insert(db.Region(region.bbox()).sized(UM))
        counts[domain] += 1
    canvas.shapes(die_frame).insert(db.Box(*die))
    draw_macros(canvas, components, sizes, macros, macro_fill, macro_frame, text_layer)

    size = 3.6 * UM
    entries = [(cell_layer, "standard cells")]
    entries += [(spare_layers[domain], f"{domain}_clk spare groups ({counts[domain]})") for domain in SPARE_COLOURS]
    bottom = legend(canvas, entries, die[0], die[1] - 2 * UM, 2, 128 * UM, size)
    canvas.label(canvas.ink, title(args, f"spare-cell groups ({sum(counts.values())}, drawn 1 um larger)"),
                 die[0], die[3] + 2 * UM, 4.5 * UM, centre=False)
    view_box = db.Box(die[0] - 2 * UM, round(bottom - 2 * UM), die[2] + 2 * UM, die[3] + 8 * UM)
    canvas.render(args.spares, view_box, width)
    print("spares: " + ", ".join(f"{domain} {count} groups" for domain, count in counts.items()))


# CLOCK TREE PICTURE
def clock_picture(args, die, components, nets, sizes, pins, width):
    clock_nets = {name: (pins_on, routes) for name, use, pins_on, routes in nets if use == "CLOCK"}
    outputs = {}
    for name, (pins_on, _) in clock_nets.items():
        for inst, pin in pins_on:
            if pin in ("Y", "GCLK"):
                outputs[inst] = name

    # Walk from the port one net a level; a cell with an output on a clock net carries on.
    level_of_net = {args.root: 0}
    driver_of_net = {}
    sinks = []
    macro_pins = []
    queue = collections.deque([args.root])
    while queue:
        net = queue.popleft()
        for inst, pin in clock_nets[net][0]:
            if outputs.get(inst) == net:
                continue
            if inst in outputs:
                following = outputs[inst]
                if following not in level_of_net:
                    level_of_net[following] = level_of_net[net] + 1
                    driver_of_net[following] = inst
                    queue.append(following)
            elif unit_map.MACRO.match(components[inst][0]):
                macro_pins.append((inst, pin))
            else:
                sinks.append(inst)
    if not sinks or not macro_pins:
        sys.exit(f"clock tree of {args.root}: {len(sinks)} register sinks, {len(macro_pins)} macro pins")

    leaf_nets = {net for net in level_of_net
                 if not any(outputs.get(inst, net) != net for inst, _ in clock_nets[net][0])}
    # The port, its buffer, the clock mux and the first tree buffer form the root.
    root_depth = 3
    depth = max(level for net, level in level_of_net.items() if net not in leaf_nets)

    canvas = Canvas()
    canvas.ink = canvas.layer(INK)
    macro_fill = canvas.layer(MACRO_FILL)
    macro_frame = canvas.layer(0x888888, fill=False, width=1)
    die_frame = canvas.layer(INK, fill=False, width=2)
    text_layer = canvas.layer(0x888888)
    leaf_layer = canvas.layer(LEAF_COLOUR)
    leaf_buffer_layer = canvas.layer(LEAF_BUFFER_COLOUR)
    branch_levels = list(range(root_depth + 1, depth + 1))
    colours = {level: ROOT_COLOUR for level in range(root_depth + 1)}
    colours.update((level, BRANCH_COLOURS[number % len(BRANCH_COLOURS)]) for number, level in enumerate(branch_levels))
    # Later layers are drawn on top, so the root goes last.
    net_layers = {level: canvas.layer(colours[level]) for level in sorted(colours, reverse=True)}
    root_layer = net_layers[0]
    buffer_layers = {level: canvas.layer(colour, frame=INK) for level, colour in colours.items()}
    gate_layer = canvas.layer(0xffffff, frame=INK, width=2)
    pin_layer = canvas.layer(PIN_COLOUR, frame=INK)

    macros = sorted(name for name, (master, *_) in components.items() if unit_map.MACRO.match(master))
    canvas.shapes(die_frame).insert(db.Box(*die))
    draw_macros(canvas, components, sizes, macros, macro_fill, macro_frame, text_layer)

    # Leaf nets thin and below, branches wider and the root widest, each on its own layer.
    for net, level in level_of_net.items():
        if net in leaf_nets:
            layer, wire = leaf_layer, 0.25
        else:
            layer, wire = net_layers[level], 1.4 if level <= root_depth else 0.5 + 0.15 * (depth - level)
        wire = round(wire * UM)
        for _, x1, y1, x2, y2 in segments(clock_nets[net][1]):
            canvas.shapes(layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], wire, wire // 2, wire // 2))

    for net, inst in driver_of_net.items():
        centre = box_of(components[inst], sizes).center()
        if net in leaf_nets:
            layer, half = leaf_buffer_layer, 0.45
        else:
            layer, half = buffer_layers[level_of_net[net]], 1.1
        if components[inst][0].startswith("ICG"):
            layer, half = gate_layer, 2.2
        half = round(half * UM)
        canvas.shapes(layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    for inst, pin in macro_pins:
        x, y = pin_point(components[inst], sizes, pins[components[inst][0]][pin])
        half = round(1.6 * UM)
        canvas.shapes(pin_layer).insert(db.Polygon([db.Point(x - half, y), db.Point(x, y + half),
                                                    db.Point(x + half, y), db.Point(x, y - half)]))

    nets_at = collections.Counter(level for net, level in level_of_net.items() if net not in leaf_nets)
    size = 3.6 * UM
    entries = [(root_layer, "root: port to the first tree buffer")]
    entries += [(net_layers[level], f"level {level}: {nets_at[level]} net" + ("s" if nets_at[level] > 1 else ""))
                for level in branch_levels]
    entries.append((leaf_layer, f"{len(leaf_nets):,} leaf nets, {len(sinks):,} register pins"))
    entries.append((pin_layer, f"macro clock pins on {args.root} ({len(macro_pins)})"))
    gates = sum(1 for inst in set(driver_of_net.values()) if components[inst][0].startswith("ICG"))
    entries.append((gate_layer, f"clock gates: error path and macro pins ({gates})"))
    bottom = legend(canvas, entries, die[0], die[1] - 2 * UM, 2, 128 * UM, size)
    notes = ["Routed wires of every net from the port to the register pins. Squares mark the buffers,",
             "coloured as the nets they drive, with the leaf buffers small and dark blue."]
    for line, note in enumerate(notes):
        canvas.label(canvas.ink, note, die[0], round(bottom - (line + 1) * 1.5 * 3.3 * UM), 3.3 * UM, centre=False)
    canvas.label(canvas.ink, title(args, f"{args.root} tree"),
                 die[0], die[3] + 2 * UM, 4.5 * UM, centre=False)
    view_box = db.Box(die[0] - 2 * UM, round(bottom - 4 * 3.3 * UM), die[2] + 2 * UM, die[3] + 8 * UM)
    canvas.render(args.clock, view_box, width)
    print(f"clock: {len(level_of_net)} nets ({len(leaf_nets)} leaf), {len(driver_of_net)} tree cells, "
          f"{len(sinks)} register pins, {len(macro_pins)} macro pins, branch nets by level {dict(sorted(nets_at.items()))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--root", default="core_clk")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--run", help="run name for the titles")
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    die, components, nets = read_def(args.def_file)
    missing = {master for master, *_ in components.values()} - set(sizes)
    if missing:
        sys.exit(f"masters without a LEF size: {sorted(missing)[:5]}")
    units_picture(args, die, components, nets, sizes, args.width)
    clock_picture(args, die, components, nets, sizes, pins, args.width)
    spares_picture(args, die, components, sizes, args.width)


if __name__ == "__main__":
    main()
