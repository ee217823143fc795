#!/usr/bin/env python3
import argparse
import importlib.util
import math
import re
import sys
import tempfile
from pathlib import Path

WEST_PINS = re.compile(r"^(in_.*|core_clk|fe_clk|fec_clk|scan_clk|core_rst_n|fe_rst_n|fec_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$")
EAST_PINS = re.compile(r"^out_.*$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UPRIGHT = {"N", "FN", "S", "FS"}
HALO_LEAST = 2.0
EDGE_MIN = 14.0
FLUSH = 0.3
CHAINS = 16


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = use = None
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


def statements(text):
    """DEF sections as lists of statements, each a list of words."""
    sections = {}
    current = None
    for raw in text.split(";"):
        words = raw.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] not in ("DESIGN",):
            if words[1] == current:
                current = None
            words = words[2:]
            if not words:
                continue
        if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
            current = words[0]
            sections.setdefault(current, [])
            continue
        if current:
            sections[current].append(words)
        else:
            sections.setdefault("HEADER", []).append(words)
    return sections


def parse_def(path):
    text = Path(path).read_text()
    sections = statements(text)
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": [], "blockages": []}
    for words in sections.get("HEADER", []):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append(words)
    for words in sections.get("COMPONENTS", []):
        if words[0] != "-":
            continue
        comp = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                comp["status"] = word
                comp["at"] = (int(words[i + 2]), int(words[i + 3]))
                comp["orient"] = words[i + 5]
            elif word == "HALO":
                values = [w for w in words[i + 1:i + 6] if re.fullmatch(r"-?\d+", w)][:4]
                comp["halo"] = tuple(int(v) for v in values)
        design["components"][words[1]] = comp
    for words in sections.get("PINS", []):
        if words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "at": None, "rect": None, "orient": None}
        for i, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[i + 2]), int(words[i + 3]))
                pin["orient"] = words[i + 5]
            elif word == "LAYER" and pin["rect"] is None:
                numbers = [int(w) for w in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", w)][:4]
                pin["rect"] = tuple(numbers)
        design["pins"][words[1]] = pin
    for words in sections.get("NETS", []):
        if words[0] != "-":
            continue
        connections = []
        i = 2
        while i < len(words):
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            elif words[i] == "+":
                break
            else:
                i += 1
        design["nets"].append((words[1], connections))
    for words in sections.get("BLOCKAGES", []):
        if words[0] == "-":
            design["blockages"].append(words)
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pin_edge_after(master, orient):
    width, height = master["size"]
    left = sum(1 for r in master["pins"] if r[0] < 0.01)
    right = sum(1 for r in master["pins"] if r[2] > width - 0.01)
    edge = "west" if left >= right else "east"
    if orient in ("FN", "S"):
        edge = "east" if edge == "west" else "west"
    return edge


def covered_gap(rect, side, rects, core):
    """Free distance to the core edge; a neighbour whose halo touches and that spans the macro counts as part of it."""
    x0, y0, x1, y1 = rect
    gap = [x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1][side]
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
        if covers and -1e-3 <= near <= 2 * HALO_LEAST + 0.1:
            return covered_gap(other, side, rects, core)
    return gap


def load_floorplan():
    """The floorplan script, whose row area the check measures the same way."""
    path = Path(__file__).resolve().parent.parent / "flow" / "floorplan.py"
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def trace_chains(design, masters):
    """Lengths of the scan chains from scan_in[i], through SI pins, buffers, inverters and lockup latches."""
    loads = {}
    drivers = {}
    for name, connections in design["nets"]:
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                drivers[(inst, pin)] = name
            else:
                loads.setdefault(name, []).append((inst, pin))
    port_nets = {}
    for name, connections in design["nets"]:
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[pin] = name
    def next_link(net):
        """The QN or Q net of the next chain element, searched through buffer and inverter trees."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = design["components"][inst]["master"]
                if pin == "SI" and master.startswith("SDF"):
                    return drivers.get((inst, "QN")), 1
                if pin == "D" and master.startswith("DLL"):
                    return drivers.get((inst, "Q")), 0
            for inst, pin in loads.get(current, []):
                master = design["components"][inst]["master"]
                if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    queue.append(drivers.get((inst, "Y")))
        return None, 0

    def through_buffers(net):
        """The net and every net that it drives through buffers and inverters."""
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = design["components"][inst]["master"]
                if pin == "A" and re.match(r"^(BUF|HB|INV)", master):
                    queue.append(drivers.get((inst, "Y")))
        return visited

    def ends_at(net, port):
        """Whether the net reaches the AND gate that drives the port, through buffers on both sides."""
        for current in through_buffers(net):
            for inst, pin in loads.get(current, []):
                master = design["components"][inst]["master"]
                if master.startswith("AND") and port_nets.get(port) in through_buffers(drivers.get((inst, "Y"))):
                    return True
        return False

    lengths = []
    for chain in range(CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        count = 0
        seen = set()
        last = net
        while net and net not in seen:
            seen.add(net)
            last = net
            net, step = next_link(net)
            count += step
        if count and not ends_at(last, f"scan_out[{chain}]"):
            count = -count
        lengths.append(count)
    return lengths


def check(args):
    masters = read_lef(args.lef)
    design = parse_def(args.def_file)
    settings = read_settings(args.config)
    plan = read_settings(args.floorplan)
    units = design["units"]
    failures = []
    notes = []

    # OUTLINE
    dx0, dy0, dx1, dy1 = design["die"]
    width, height = (dx1 - dx0) / units, (dy1 - dy0) / units
    if abs(width - 2 * height) > 0.01:
        failures.append(f"outline {width:.3f} x {height:.3f} um is not 2:1")
    notes.append(f"outline {width:.3f} x {height:.3f} um")
    core = tuple(float(v) for v in plan["CORE_AREA"].split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            failures.append(f"no LEF for {comp['master']}")
            continue
        if comp["status"] is None:
            unplaced.append(name)
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            macro_area += area
        elif not PHYSICAL.match(comp["master"]):
            cell_area += area
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    target = 100 * float(plan["FDE_UTILIZATION"])
    utilization = 100 * (cell_area + macro_area) / core_area
    notes.append(f"utilization {utilization:.2f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, target {target:.0f}%)")
    if abs(utilization - target) > 2.0:
        failures.append(f"utilization {utilization:.2f}% is more than 2 points from {target:.0f}%")

    # PINS
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        gaps = {"west": x - dx0, "east": dx1 - x, "south": y - dy0, "north": dy1 - y}
        edge = min(gaps, key=gaps.get)
        if edge in ("north", "south"):
            failures.append(f"pin {name} is on the {edge} edge")
        elif WEST_PINS.match(name) and edge != "west":
            failures.append(f"pin {name} is on the {edge} edge, not west")
        elif EAST_PINS.match(name) and edge != "east":
            failures.append(f"pin {name} is on the {edge} edge, not east")
        elif not (WEST_PINS.match(name) or EAST_PINS.match(name)):
            failures.append(f"pin {name} belongs to no side of the plan")

    # MACROS
    center = (core[0] + core[2]) / 2
    rects = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if not master or not master["block"]:
            continue
        x, y = comp["at"][0] / units, comp["at"][1] / units
        w, h = master["size"]
        rects[name] = (x, y, x + w, y + h)
        if comp["orient"] not in UPRIGHT:
            failures.append(f"macro {name} is turned ({comp['orient']})")
            continue
        edge = pin_edge_after(master, comp["orient"])
        facing = "east" if x + w / 2 < center else "west"
        if edge != facing:
            failures.append(f"macro {name} has its pins on the {edge} edge, away from the logic to its {facing}")
        halo = comp["halo"]
        if halo is None or min(halo) < HALO_LEAST * units - 1:
            failures.append(f"macro {name} has no {HALO_LEAST} um halo")
    for name, rect in rects.items():
        comp = design["components"][name]
        if comp["orient"] not in UPRIGHT:
            continue
        edge = pin_edge_after(masters[comp["master"]], comp["orient"])
        band = (rect[2], rect[2] + 3.0) if edge == "east" else (rect[0] - 3.0, rect[0])
        if band[0] < core[0] - 1e-3 or band[1] > core[2] + 1e-3:
            failures.append(f"macro {name} has its pins against the core edge")
        for other, orect in rects.items():
            if other != name and orect[0] < band[1] and orect[2] > band[0] and orect[1] < rect[3] and orect[3] > rect[1]:
                failures.append(f"macro {name} has its pins against {other}")
        for side in range(4):
            gap = covered_gap(rect, side, list(rects.values()), core)
            if FLUSH < gap < EDGE_MIN - 1e-3:
                failures.append(f"macro {name} stands {gap:.2f} um from a core edge")
    soft = sum(1 for b in design["blockages"] if "SOFT" in b)
    notes.append(f"{len(rects)} macros, {soft} soft channel blockages")

    # ROW DENSITY
    # Cells over the rows outside the macros' halos and the channel blockages. Placement density at
    # or below it leaves the placer no room, and global placement does not converge.
    kept = []
    for name, rect in rects.items():
        halo = [h / units for h in (design["components"][name]["halo"] or (0, 0, 0, 0))]
        kept.append((max(rect[0] - halo[0], core[0]), max(rect[1] - halo[1], core[1]),
                     min(rect[2] + halo[2], core[2]), min(rect[3] + halo[3], core[3])))
    for words in design["blockages"]:
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [int(w) for w in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", w)][:4]
            kept.append(tuple(n / units for n in numbers))
    rows_area = core_area - load_floorplan().union_area(kept)
    row_density = cell_area / rows_area
    try:
        planned = float(plan["FDE_ROW_DENSITY"])
        place_density = float(plan["PLACE_DENSITY"])
    except (KeyError, ValueError) as error:
        failures.append(f"the floorplan include gives no row or placement density: {error!r}")
    else:
        notes.append(f"row density {100 * row_density:.2f}% (cells {cell_area:.1f} um2 over {rows_area:.1f} um2 of rows), "
                     f"{100 * planned:.2f}% at the floorplan, placement density {place_density:.2f}")
        if place_density <= max(row_density, planned):
            failures.append(f"placement density {place_density:.2f} is not above the row density "
                            f"{100 * max(row_density, planned):.2f}%")

    # ROUTING LAYERS
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ("M2", "M7"):
        failures.append(f"routing layers {low}..{high}, not M2..M7")

    # SCAN CHAINS
    lengths = trace_chains(design, masters)
    if args.unstitched and not any(lengths):
        notes.append("scan chains: not stitched in this DEF, not checked")
    else:
        notes.append(f"scan chains: {lengths}")
        if min(lengths) <= 0 or max(lengths) > 1.05 * min(lengths):
            failures.append(f"scan chains are not {CHAINS} chains within 5% that end at scan_out (negative: no end): {lengths}")
    return failures, notes


def self_test(args):
    """The check must pass on the DEF and fail on copies with a macro turned and a pin moved north, and on a
    floorplan include whose placement density is the row density itself, with no margin for the placer."""
    failures, notes = check(args)
    if failures:
        print("self-test: the DEF itself fails:", *failures, sep="\n  ")
        return 1
    text = Path(args.def_file).read_text()
    design = parse_def(args.def_file)
    masters = read_lef(args.lef)
    macro = next(n for n, c in design["components"].items() if masters[c["master"]]["block"])
    pin = next(n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND"))
    die_top = design["die"][3]
    orient = design["components"][macro]["orient"]
    turned = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[orient]
    cases = {
        "macro turned": re.sub(
            r"(- " + re.escape(macro) + r" \S+.*?(?:PLACED|FIXED) \( -?\d+ -?\d+ \) )" + orient + r"\b",
            lambda m: m.group(1) + turned, text, count=1, flags=re.S),
        "pin on the north edge": re.sub(
            r"(- " + re.escape(pin) + r" .*?(?:PLACED|FIXED) \( -?\d+ )-?\d+( \))",
            lambda m: m.group(1) + str(die_top) + m.group(2), text, count=1, flags=re.S),
    }
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, bad in cases.items():
            if bad == text:
                print(f"self-test: could not make the case '{label}'")
                missed += 1
                continue
            path = Path(folder) / "bad.def"
            path.write_text(bad)
            bad_args = argparse.Namespace(**{**vars(args), "def_file": str(path)})
            found, _ = check(bad_args)
            if found:
                print(f"self-test: '{label}' fails as it must: {found[0]}")
            else:
                print(f"self-test: '{label}' passed, the check missed it")
                missed += 1
        plan = Path(args.floorplan).read_text()
        row = re.search(r"^export FDE_ROW_DENSITY = (\S+)$", plan, flags=re.M)
        density = f"{math.floor(100 * float(row.group(1))) / 100:.2f}" if row else None
        label = f"placement density {density}, the row density rounded down"
        bad = re.sub(r"^(export PLACE_DENSITY = ).*$", rf"\g<1>{density}", plan, count=1, flags=re.M) if row else plan
        if bad == plan:
            print(f"self-test: could not make the case '{label}'")
            missed += 1
        else:
            path = Path(folder) / "bad.floorplan.mk"
            path.write_text(bad)
            found, _ = check(argparse.Namespace(**{**vars(args), "floorplan": str(path)}))
            if found:
                print(f"self-test: '{label}' fails as it must: {found[0]}")
            else:
                print(f"self-test: '{label}' passed, the check missed it")
                missed += 1
    print("self-test:", "passed" if not missed else f"{missed} cases missed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF of fde_engine against the floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="make include written by flow/floorplan.py")
    parser.add_argument("--unstitched", action="store_true", help="a DEF from before scan stitching")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args))
    failures, notes = check(args)
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
