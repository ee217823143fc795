#!/usr/bin/env python3
import argparse
import collections
import io
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pictures
import unit_map

UM = 1000.0
# A gcell takes the unit with the most cell area in the square of this many gcells around it.
REACH = 2
WINDOW = 4
WINDOWS = 10
# A window must lie at least this many gcells from every window listed before it, in x or in y.
WINDOW_SPACING = 8
AREA_MARGIN_UM = 3.0


# INPUTS
def read_heatmap(path):
    """Gcells of the dump as {(column, row): (x0, y0, x1, y1, usage)} and the gcell size in um."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: heat map not readable ({error.strerror})")
    if not lines:
        sys.exit(f"{path}: the heat map is empty")
    if not lines[0].startswith("x0,y0,x1,y1,"):
        sys.exit(f"{path}: not a heat map dump (header x0,y0,x1,y1,value expected)")
    gcells = []
    for number, line in enumerate(lines[1:], 2):
        try:
            x0, y0, x1, y1, value = map(float, line.split(","))
        except ValueError:
            sys.exit(f"{path}:{number}: line not read: {line!r}")
        gcells.append((x0, y0, x1, y1, value))
    if not gcells:
        sys.exit(f"{path}: the heat map holds no gcell")

    # The dump prints four significant digits, so gcells far from the origin seem to differ in size.
    # The size is taken from the gcell at the origin.
    first = min(gcells, key=lambda gcell: (gcell[0], gcell[1]))
    size = first[2] - first[0]
    if size <= 0:
        sys.exit(f"{path}: first gcell {first[:4]} has no width")
    heat = {}
    for gcell in gcells:
        key = (int(round(gcell[0] / size)), int(round(gcell[1] / size)))
        if key in heat:
            sys.exit(f"{path}: gcells {heat[key][:4]} and {gcell[:4]} fall on one grid place of {size} um")
        heat[key] = gcell
    return heat, size


def read_layout(def_path, lef_paths):
    if not os.access(def_path, os.R_OK):
        sys.exit(f"{def_path}: DEF not readable")
    sizes, _ = pictures.read_lef(lef_paths)
    die, components, nets = pictures.read_def(def_path)
    missing = {master for master, *_ in components.values()} - set(sizes)
    if missing:
        sys.exit(f"masters without a LEF size: {sorted(missing)[:5]}")
    return components, nets, sizes


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / UM, y / UM, (x + width) / UM, (y + height) / UM)


def centre(component, sizes):
    master, x, y, _ = component
    width, height = sizes[master]
    return (x + width / 2) / UM, (y + height / 2) / UM


# UNITS
def cell_units(components, nets):
    """Standard cells in DEF order, their units by the unit map, and the macros."""
    macros = {name for name, (master, *_) in components.items() if unit_map.MACRO.match(master)}
    cells = [name for name, (master, *_) in components.items()
             if not pictures.PHYSICAL.match(master) and not pictures.PHYSICAL_NAME.match(name) and name not in macros]
    index = {name: number for number, name in enumerate(cells)}
    members = []
    for _, use, pins, _ in nets:
        if use == "CLOCK":
            continue
        members.append(sorted({index[instance] for instance, pin in pins
                               if instance in index and pin not in unit_map.IGNORED_PINS}))
    labels, _ = unit_map.assign(cells, members, lambda cell: cells[cell].startswith("u_"))
    return cells, labels, macros


def usage(values):
    values = sorted(values)
    count = len(values)
    return (f"{count:6d} {sum(values) / count:6.1f} {values[int(0.9 * count)]:6.1f} "
            f"{100 * sum(value >= 90 for value in values) / count:6.1f} "
            f"{100 * sum(value >= 100 for value in values) / count:6.1f}")


def report(args, out):
    heat, size = read_heatmap(args.heatmap)
    components, nets, sizes = read_layout(args.def_file, args.lef)
    cells, labels, macros = cell_units(components, nets)

    # CELL AREA BY GCELL
    area = collections.defaultdict(collections.Counter)
    for number, name in enumerate(cells):
        master = components[name][0]
        width, height = sizes[master]
        x, y = centre(components[name], sizes)
        area[(int(x // size), int(y // size))][labels.get(number, "top")] += width * height

    # GCELLS OUTSIDE THE MACROS
    boxes = [macro_box(components[name], sizes) for name in macros]
    empty = f"no cells within {(REACH + 0.5) * size:.1f} um"
    unit_of = {}
    for key, (x0, y0, x1, y1, _) in heat.items():
        if any(x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1] for box in boxes):
            continue
        counts = collections.Counter()
        for dx in range(-REACH, REACH + 1):
            for dy in range(-REACH, REACH + 1):
                counts.update(area.get((key[0] + dx, key[1] + dy), {}))
        unit_of[key] = counts.most_common(1)[0][0] if counts else empty
    if not unit_of:
        sys.exit(f"{args.heatmap}: every gcell lies over a macro of {args.def_file}")

    # USAGE BY UNIT
    by_unit = collections.defaultdict(list)
    for key, unit in unit_of.items():
        by_unit[unit].append(heat[key][4])
    print("unit gcells mean p90 share>=90 share>=100", file=out)
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1]) / len(item[1])):
        print(f"{unit:8} {usage(values)}", file=out)
    print(f"all      {usage([heat[key][4] for key in unit_of])}", file=out)

    # TIGHTEST WINDOWS
    windows = []
    columns = sorted({key[0] for key in unit_of})
    rows = sorted({key[1] for key in unit_of})
    for column in columns:
        for row in rows:
            block = [(column + dx, row + dy) for dx in range(WINDOW) for dy in range(WINDOW)]
            if not all(key in unit_of for key in block):
                continue
            units = collections.Counter()
            for key in block:
                units.update(area.get(key, {}))
            windows.append((sum(heat[key][4] for key in block) / len(block), column, row, units))
    windows.sort(key=lambda window: -window[0])
    picked = []
    for window in windows:
        if all(abs(window[1] - other[1]) >= WINDOW_SPACING or abs(window[2] - other[2]) >= WINDOW_SPACING
               for other in picked):
            picked.append(window)
        if len(picked) == WINDOWS:
            break
    print(f"tightest {WINDOW * size:.2f} um windows (mean of {WINDOW * WINDOW} gcells), unit by cell area", file=out)
    for mean, column, row, units in picked:
        total = sum(units.values())
        top = ", ".join(f"{unit} {100 * cell_area / total:.0f}%" for unit, cell_area in units.most_common(2))
        print(f"  ({column * size:.1f}, {row * size:.1f}) - ({(column + WINDOW) * size:.1f}, "
              f"{(row + WINDOW) * size:.1f})  {mean:5.1f}%  {top}", file=out)

    # GIVEN AREA
    if args.area:
        x0, y0, x1, y1 = args.area
        inner = [gcell[4] for gcell in heat.values()
                 if gcell[0] < x1 and gcell[2] > x0 and gcell[1] < y1 and gcell[3] > y0]
        x0, y0, x1, y1 = x0 - AREA_MARGIN_UM, y0 - AREA_MARGIN_UM, x1 + AREA_MARGIN_UM, y1 + AREA_MARGIN_UM
        for name in sorted(macros):
            box = macro_box(components[name], sizes)
            if box[0] < x1 + 5 and box[2] > x0 - 5 and box[1] < y1 + 5 and box[3] > y0 - 5:
                print("macro near", name, components[name][0], [round(value, 2) for value in box], file=out)
        units = collections.Counter()
        for number, name in enumerate(cells):
            x, y = centre(components[name], sizes)
            if x0 <= x <= x1 and y0 <= y <= y1:
                units[labels.get(number, "top")] += 1
                if pictures.REPAIR.match(name):
                    units["(repair buffers)"] += 1
        outer = [gcell[4] for gcell in heat.values() if gcell[0] >= x0 - 0.3 and gcell[2] <= x1 + 0.3
                 and gcell[1] >= y0 - 0.3 and gcell[3] <= y1 + 0.3]
        print(f"area {args.area}: {len(inner)} gcells, mean {sum(inner) / max(len(inner), 1):.1f}%", file=out)
        print(f"within {AREA_MARGIN_UM:.0f} um of it {(x0, y0, x1, y1)}: cells {dict(units)}, "
              f"{len(outer)} gcells, mean {sum(outer) / max(len(outer), 1):.1f}%", file=out)

    values = [heat[key][4] for key in unit_of]
    print("outside macros", len(values), "max", max(values), ">=90", sum(value >= 90 for value in values),
          ">=80", sum(value >= 80 for value in values), ">=100", sum(value >= 100 for value in values), file=out)
    inside = [gcell[4] for key, gcell in heat.items() if key not in unit_of]
    if inside:
        print("over macros", len(inside), "mean", sum(inside) / len(inside), file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that was routed for the heat map")
    parser.add_argument("--heatmap", required=True, help="routing congestion heat map dumped as CSV")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area in um to report with the cells and macros around it")
    parser.add_argument("--out", help="table file, standard output without it")
    args = parser.parse_args()

    out = io.StringIO()
    report(args, out)
    if args.out:
        with open(args.out, "w") as table:
            table.write(out.getvalue())
    else:
        sys.stdout.write(out.getvalue())


if __name__ == "__main__":
    main()
