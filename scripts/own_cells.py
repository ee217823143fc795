#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_lef(paths):
    sizes, sites, blocks = {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                sys.exit(f"no SIZE for {name} in {path}")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"\bCLASS\s+BLOCK\b", body):
                blocks.add(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites, blocks


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"{path}: no UNITS or COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"{path}: {len(components)} components parsed, {section.group(1)} declared")
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    return int(units.group(1)), components, rows


def area(sizes, master):
    if master not in sizes:
        sys.exit(f"master {master} is in no LEF given")
    width, height = sizes[master]
    return width * height


def main():
    parser = argparse.ArgumentParser(description="SLVT share and starting utilization")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit-pct", type=float, default=28.0)
    parser.add_argument("--utilization-pct", type=float, default=56.0)
    parser.add_argument("--utilization-tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()

    sizes, sites, blocks = read_lef(args.lef)
    misses = []

    # ROUTED CELLS
    _, components, _ = read_def(args.final_def)
    cells = [(name, master) for name, master in components if master not in blocks and not PHYSICAL.match(master)]
    cell_area = sum(area(sizes, master) for _, master in cells)
    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    slvt_pct = 100 * slvt / len(cells)
    print(f"FIGURE standard_cells {len(cells)}")
    print(f"FIGURE standard_cell_area_um2 {cell_area:.2f}")
    print(f"FIGURE slvt_cells {slvt}")
    print(f"FIGURE slvt_cells_pct {slvt_pct:.2f}")
    if slvt_pct > args.slvt_limit_pct:
        misses.append(f"SLVT {slvt_pct:.2f}% of cells (limit {args.slvt_limit_pct}%)")

    # STARTING UTILIZATION
    units, components, rows = read_def(args.floorplan_def)
    if not rows:
        sys.exit(f"{args.floorplan_def}: no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        boxes.append((int(x), int(y), int(x) + int(count_x) * round(width * units), int(y) + round(height * units)))
    core_width = (max(b[2] for b in boxes) - min(b[0] for b in boxes)) / units
    core_height = (max(b[3] for b in boxes) - min(b[1] for b in boxes)) / units
    used = sum(area(sizes, master) for _, master in components if not PHYSICAL.match(master))
    macros = sum(1 for _, master in components if master in blocks)
    utilization = 100 * used / (core_width * core_height)
    print(f"FIGURE core_area_um2 {core_width * core_height:.2f}")
    print(f"FIGURE floorplan_macros {macros}")
    print(f"FIGURE floorplan_cell_and_macro_area_um2 {used:.2f}")
    print(f"FIGURE starting_utilization_pct {utilization:.2f}")
    if abs(utilization - args.utilization_pct) > args.utilization_tolerance_pct:
        misses.append(f"starting utilization {utilization:.2f}% (target {args.utilization_pct}% "
                      f"within {args.utilization_tolerance_pct})")

    for miss in misses:
        print(f"MISS {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
