"""Assign every cell of the flat engine to a unit and count the cells of each unit."""

import argparse
import collections
import re
import sys

# UNITS
# Registers and macros keep their hierarchical names, so they are placed exactly. Named cells
# outside these modules (reset synchronizers, the error-path clock gate) count as the top level.
MODULES = [
    ("inbuf", "u_inbuf.", "input buffer (fde_inbuf)"),
    ("cfg", "u_cfg.", "configuration (fde_cfg)"),
    ("fft", "u_datapath.u_fft.", "forward FFT (fde_fft)"),
    ("bin", "u_datapath.u_bin.", "per-bin stage (fde_bin)"),
    ("ifft", "u_datapath.u_ifft.", "IFFT (fde_ifft)"),
    ("discard", "u_datapath.u_discard.", "discard (fde_discard)"),
    ("slicer", "u_datapath.u_slicer.", "slicer (fde_slicer)"),
    ("errbuf", "u_datapath.u_errbuf.", "error buffer (fde_errbuf)"),
    ("efft", "u_datapath.u_efft.", "error FFT (fde_fft)"),
    ("lms", "u_datapath.u_lms.", "tap update (fde_lms)"),
    ("outbuf", "u_outbuf.", "output buffer (fde_outbuf)"),
    ("top", "", "top level: clocks, resets"),
]

GROUPS = [
    ("input", "input buffer, configuration", ["inbuf", "cfg"]),
    ("fft", "forward FFT", ["fft"]),
    ("bin", "per-bin stage", ["bin"]),
    ("ifft", "IFFT, discard, slicer", ["ifft", "discard", "slicer"]),
    ("error", "error FFT, LMS", ["errbuf", "efft", "lms"]),
    ("output", "output buffer", ["outbuf"]),
    ("top", "top level", ["top"]),
]
GROUP_OF = {module: group for group, _, modules in GROUPS for module in modules}

# A net with more pins than this (clocks, resets, enables of whole banks) says little about
# where a gate belongs, so it casts no votes.
FANOUT_LIMIT = 64
# Clock and scan pins join cells of every unit.
IGNORED_PINS = {"CLK", "clk", "rclk", "wclk", "GCLK", "SE", "SI"}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fake")


def module_of(name):
    for key, prefix, _ in MODULES[:-1]:
        if name.startswith(prefix):
            return key
    return "top"


def propagate(cells, seeds, nets, limit, start=0):
    """Give every cell without a label the unit that most of its labelled neighbours have.

    cells: list of names; seeds: {index: module}; nets: lists of cell indices.
    Returns {index: module} and {index: round}, round 0 for the seeds.
    """
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) < 2 or len(members) > limit:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)

    order = {key: rank for rank, (key, _, _) in enumerate(MODULES)}
    labels = dict(seeds)
    rounds = {cell: 0 for cell in seeds}
    pending = [cell for cell in range(len(cells)) if cell not in labels]
    step = start
    while pending:
        step += 1
        found = {}
        for cell in pending:
            votes = collections.Counter(labels[other] for other in neighbours[cell] if other in labels)
            if votes:
                found[cell] = min(votes, key=lambda key: (-votes[key], order[key]))
        if not found:
            break
        labels.update(found)
        rounds.update((cell, step) for cell in found)
        pending = [cell for cell in pending if cell not in found]
    return labels, rounds


# NETLIST
def read_verilog(path):
    """Cells of a flat gate-level netlist: names, types and the nets on each pin."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg"}
    names, types, pins = [], [], []
    for match in instance.finditer(text):
        kind, name, body = match.groups()
        if kind in keywords:
            continue
        connections = []
        for pin_name, net in pin.findall(body):
            for bit in net.strip("{} ").split(","):
                bit = bit.strip()
                if bit:
                    connections.append((pin_name, bit.lstrip("\\")))
        names.append(name.lstrip("\\"))
        types.append(kind)
        pins.append(connections)
    return names, types, pins


def nets_of(pins):
    members = collections.defaultdict(list)
    for cell, connections in enumerate(pins):
        for pin_name, net in connections:
            if pin_name not in IGNORED_PINS:
                members[net].append(cell)
    return [sorted(set(cells)) for cells in members.values()]


def assign(names, nets, named):
    seeds = {cell: module_of(names[cell]) for cell in range(len(names)) if named(cell)}
    labels, rounds = propagate(names, seeds, nets, FANOUT_LIMIT)

    # Drivers of large nets alone are left over; these take the vote of every net.
    extra, extra_rounds = propagate(names, labels, nets, len(names), max(rounds.values()))
    for cell in extra:
        if cell not in labels:
            rounds[cell] = extra_rounds[cell]
    return extra, rounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    names, types, pins = read_verilog(args.netlist)
    if not names:
        sys.exit(f"no cells read from {args.netlist}")
    # Synthesis names registers, macros and instantiated cells only.
    named = lambda cell: not re.fullmatch(r"_\d+_", names[cell])
    labels, rounds = assign(names, nets_of(pins), named)

    rows = collections.OrderedDict((key, collections.Counter()) for key, _, _ in MODULES)
    for cell, kind in enumerate(types):
        counts = rows[labels.get(cell, "top")]
        counts["cells"] += 1
        if REGISTER.match(kind):
            counts["registers"] += 1
        elif MACRO.match(kind):
            counts["macros"] += 1
        elif cell not in labels:
            counts["unreached"] += 1
        elif rounds[cell] == 0:
            counts["named"] += 1
        else:
            counts["logic"] += 1
            counts["near" if rounds[cell] <= 2 else "far"] += 1

    total = collections.Counter()
    for counts in rows.values():
        total.update(counts)
    titles = {key: title for key, _, title in MODULES}
    print(f"{'unit':32} {'cells':>7} {'regs':>7} {'logic':>7} {'macros':>6} {'<=2':>7} {'>2':>7}")
    for key, counts in list(rows.items()) + [("total", total)]:
        print(f"{titles.get(key, key):32} {counts['cells']:7} {counts['registers']:7} {counts['logic']:7} "
              f"{counts['macros']:6} {counts['near']:7} {counts['far']:7}")
    print(f"cells {total['cells']}, registers {total['registers']}, macros {total['macros']}, "
          f"other named cells {total['named']}, logic {total['logic']} "
          f"({total['near']} within two nets of a named cell), unreached {total['unreached']}, "
          f"rounds {max(rounds.values())}")
    if total["cells"] != len(names):
        sys.exit("cell count mismatch")


if __name__ == "__main__":
    main()
