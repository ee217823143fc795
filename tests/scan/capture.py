#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from chains import SPARE, read_netlist

CHAINS = 16
RESET_PORTS = ("core_rst_n", "fe_rst_n", "fec_rst_n")
HELD_INPUTS = (("in_valid", 1), ("in_sob", 1), ("in_pkt", 1), ("in_data", 80), ("out_credit", 1))
MACRO = re.compile(r"fake(ram7|regfile)_(\d+)x(\d+)$")


class Failure(Exception):
    pass


def kind_of(master):
    if master.startswith("SDF"):
        return "scan flop"
    if master.startswith("DFF"):
        return "register"
    if re.match(r"D[HL]L", master):
        return "latch"
    if master.startswith("ICG"):
        return "clock gate"
    if MACRO.match(master):
        return "macro"
    return None


def sequential(instances, used=()):
    found = {}
    for name, (master, _) in instances.items():
        if name.startswith(SPARE):
            # A spare flop that a metal-only change put to work is in no chain, like a register.
            if name in used and kind_of(master):
                found[name] = ("register", master)
            continue
        kind = kind_of(master)
        if kind:
            found[name] = (kind, master)
    return found


def read_order(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "position", "parity", "flop"]:
        raise Failure(f"{path} has no chain list header")
    order = []
    for line in lines[1:]:
        fields = line.split(" ", 3)
        if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
            raise Failure(f"unparsed line in {path}: {line!r}")
        order.append((int(fields[0]), int(fields[1]), int(fields[2]), fields[3]))
    if not order:
        raise Failure(f"no flop in {path}")
    return order


def write_order(path, order):
    with open(path, "w") as handle:
        handle.write("chain position parity flop\n")
        for chain, position, parity, name in order:
            handle.write(f"{chain} {position} {parity} {name}\n")


def load_bits(seed, count):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def chain_lengths(order):
    lengths = {}
    for chain, position, _, _ in order:
        lengths[chain] = max(lengths.get(chain, 0), position + 1)
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"the chain list holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def reset_cleared(instances, loads):
    """Registers whose asynchronous set or clear comes from a reset port through buffers only."""
    nets = set()
    queue = list(RESET_PORTS)
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if re.match(r"(BUF|HB)", master) and pin == "A":
                queue.append(pins.get("Y", ""))
    cleared = set()
    for name, (master, pins) in instances.items():
        if kind_of(master) == "register" and (pins.get("RESETN") in nets or pins.get("SETN") in nets):
            cleared.add(name)
    return cleared


def hierarchical(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def read_renamed(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0] != "spare,register":
        raise Failure(f"{path} has no header line spare,register")
    renamed = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 2 or not fields[0].startswith(SPARE) or not fields[1]:
            raise Failure(f"unparsed line in {path}: {line!r}")
        renamed[fields[0]] = fields[1]
    if not renamed:
        raise Failure(f"{path} names no spare flop")
    return renamed


def rename_reference(source, target, renamed):
    """The reference's registers that spare flops hold take the spares' names, so both simulations
    deposit and sample them alike."""
    text = Path(source).read_text()
    for spare, register in renamed.items():
        pattern = re.compile(r"(\s)\\" + re.escape(register) + r"(\s+\()")
        text, count = pattern.subn(lambda match: match.group(1) + spare + match.group(2), text)
        if count != 1:
            raise Failure(f"{register} found {count} times in the reference")
    Path(target).write_text(text)


# PREPARE
def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    order = read_order(args.order)
    instances, loads = read_netlist(args.netlist)
    renamed = read_renamed(args.renamed) if args.renamed else {}
    rename_reference(args.reference, work / "reference.v", renamed)
    cells = sequential(instances, renamed)
    reference = sequential(read_netlist(work / "reference.v")[0], renamed)
    spares = sorted(name for name, (master, _) in instances.items()
                    if name.startswith(SPARE) and kind_of(master) and name not in renamed)

    flops = [name for _, _, _, name in order]
    if len(set(flops)) != len(flops):
        raise Failure("a flop stands twice in the chain list")
    unknown = [name for name in flops if cells.get(name, ("",))[0] != "scan flop"]
    if unknown:
        raise Failure(f"{len(unknown)} flops of the chain list are no scan flop of the netlist, {unknown[0]} first")
    unchained = sorted(name for name, (kind, _) in cells.items() if kind == "scan flop" and name not in set(flops))
    if unchained:
        raise Failure(f"{len(unchained)} scan flops are in no chain, {unchained[0]} first")

    registers = sorted(name for name, (kind, _) in cells.items() if kind == "register")
    cleared = reset_cleared(instances, loads) & set(registers)
    deposited = [name for name in registers if name not in cleared]
    latches = sorted(name for name, (kind, _) in cells.items() if kind == "latch")
    gates = sorted(name for name, (kind, _) in cells.items() if kind == "clock gate")
    macros = sorted(name for name, (kind, _) in cells.items() if kind == "macro")

    # REFERENCE NAMES
    report = []
    for label, names, kind in (("chain flops", flops, "register"), ("registers outside the chains", registers,
                               "register"), ("clock gates", gates, "clock gate"), ("macros", macros, "macro")):
        missing = [name for name in names if reference.get(name, ("",))[0] != kind]
        report.append(f"reference names: {len(names) - len(missing)} of {len(names)} {label} found")
        if missing:
            raise Failure(f"{len(missing)} {label} have no counterpart in the reference, {missing[0]} first")
    extra = sorted(name for name in reference if name not in cells)
    report.append(f"reference names: {len(extra)} sequential cells of the reference are not in the netlist")
    if extra:
        raise Failure(f"{len(extra)} sequential cells of the reference are not in the netlist, {extra[0]} first")
    masters = [name for name in macros if reference[name][1] != cells[name][1]]
    if masters:
        raise Failure(f"{len(masters)} macros differ in master from the reference, {masters[0]} first")

    report.append(f"spare flops: {len(spares)}, in no chain and not in the reference, left out of the comparison")
    if renamed:
        report.append(f"spare flops in use: {len(renamed)}, compared as registers outside the chains with "
                      + ", ".join(f"{register} as {spare}" for spare, register in renamed.items()))
    report.append(f"registers outside the chains: {len(registers)} ({len(deposited)} deposited alike in both "
                  f"simulations, {len(cleared)} in reset synchronizers cleared from the reset ports and released "
                  f"by the inactive resets in both)")
    report.append(f"latches: {len(gates)} in clock gates and {len(latches)} lockup latches, none deposited: a clock "
                  f"gate's latch is transparent while its clock is low and takes its enable before the capture "
                  f"edge, and a lockup latch feeds only a scan input, which scan_en 0 ignores")

    # LOAD AND SHIFT PATTERN
    bits = load_bits(args.seed, len(order))
    lengths = chain_lengths(order)
    longest = max(lengths.values())
    # Flop p of a chain holds the bit driven before shift edge LONGEST - p (counting from 1).
    shift = [[0] * CHAINS for _ in range(longest)]
    for (chain, position, parity, _), bit in zip(order, bits):
        shift[longest - 1 - position][chain] = bit ^ parity
    (work / "load.txt").write_text("".join(map(str, bits)) + "\n")
    (work / "scan_in.txt").write_text("".join(
        "".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n" for row in shift))

    held = random.Random(args.seed + 1)
    held_values = [(port, width, held.getrandbits(width)) for port, width in HELD_INPUTS]
    held_lines = [f"  localparam logic [{width - 1}:0] HELD_{port.upper()} = {width}'h{value:x};"
                  for port, width, value in held_values]
    report.append("held inputs: " + ", ".join(f"{port} {width}'h{value:x}" for port, width, value in held_values))
    others = random.Random(args.seed + 2)
    other_bits = [others.getrandbits(1) for _ in deposited]

    # BENCH INCLUDE
    text = [f"  // Written by tests/scan/capture.py for seed {args.seed} and the chain list {args.order}",
            f"  localparam int LONGEST = {longest};",
            f"  localparam int MACROS = {len(macros)};", f"  localparam logic [63:0] FILL_SEED = 64'd{args.seed};"]
    text += held_lines
    text += ["  int macro_edges [MACROS];", "  bit counting = 1'b0;", ""]
    text += sample_task("sample_flops", flops)
    text += sample_task("sample_others", registers)
    text += ["  task automatic deposit_flops();"]
    text += [f"    {hierarchical(name)}.IQN = 1'b{bit};" for name, bit in zip(flops, bits)]
    text += ["  endtask", "", "  task automatic deposit_others();"]
    text += [f"    {hierarchical(name)}.IQN = 1'b{bit};" for name, bit in zip(deposited, other_bits)]
    text += ["  endtask", ""]
    text += macro_tasks(macros, cells)
    (work / "capture_state.svh").write_text("\n".join(text) + "\n")
    (work / "macros.txt").write_text("".join(
        f"{index} {name} {' '.join(MACRO.match(cells[name][1]).groups()[1:])}\n" for index, name in enumerate(macros)))

    lines = [f"chains: {len(lengths)}, {len(flops)} flops, {min(lengths.values())} to {longest} a chain"] + report
    (work / "prepare.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def sample_task(task, names):
    lines = [f"  task automatic {task}(int fd);"]
    lines += [f"    $fwrite(fd, \"%b\", {hierarchical(name)}.QN);" for name in names]
    return lines + ["    $fwrite(fd, \"\\n\");", "  endtask", ""]


def macro_tasks(macros, cells):
    fill, sample, compare, count = [], [], [], []
    for index, name in enumerate(macros):
        family, depth, width = MACRO.match(cells[name][1]).groups()
        ref = hierarchical(name)
        output, clocks = ("rd_out", ("clk",)) if family == "ram7" else ("rdata_out", ("wclk", "rclk"))
        words = f"for (int word = 0; word < {depth}; word++)"
        fill += [f"    {words} {ref}.mem[word] = {width}'(fill_word({index}, word));",
                 f"    {ref}.{output} = {width}'(fill_word({index}, {depth}));"]
        sample += [f"    {words} $fwrite(fd, \"{index} %0d %h\\n\", word, {ref}.mem[word]);",
                   f"    $fwrite(fd, \"{index} out %h\\n\", {ref}.{output});"]
        compare += ["    changed = 0;",
                    f"    {words} changed += int'({ref}.mem[word] !== {width}'(fill_word({index}, word)));",
                    "    words += changed;",
                    "    macros += int'(changed != 0);"]
        count += [f"  always @(posedge {ref}.{clock}) if (counting) macro_edges[{index}]++;" for clock in clocks]
    return (["  function automatic logic [63:0] fill_word(int macro, int word);",
             "    logic [63:0] z = FILL_SEED + 64'(macro) * 64'h9e3779b97f4a7c15 + 64'(word) * 64'hbf58476d1ce4e5b9;",
             "    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;",
             "    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;",
             "    return z ^ (z >> 31);",
             "  endfunction", "",
             "  task automatic fill_macros();"] + fill + ["  endtask", "",
             "  task automatic sample_macros(int fd);"] + sample + ["  endtask", "",
             "  task automatic changed_macros(output int words, output int macros);",
             "    int changed;", "    words = 0;", "    macros = 0;"] + compare + ["  endtask", ""] + count)


# COMPARE
def read_lines(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    return Path(path).read_text().splitlines()


def read_bits(path, count):
    lines = read_lines(path)
    if len(lines) != 1 or len(lines[0]) != count or not re.fullmatch(r"[01xz]*", lines[0]):
        raise Failure(f"{path} does not hold {count} bits")
    return lines[0]


def compare(args):
    work = Path(args.work)
    order = read_order(args.order)
    count = len(order)
    lengths = chain_lengths(order)
    longest = max(lengths.values())
    load = read_bits(work / "load.txt", count)
    reasons = []
    names = [name for _, _, _, name in order]

    # LOAD
    loaded = read_bits(work / "netlist" / "loaded.txt", count)
    wrong = [index for index in range(count) if loaded[index] != load[index]]
    print(f"load: {count - len(wrong)} of {count} flops hold the loaded bit after shift")
    for index in wrong[:args.show]:
        print(f"load: {names[index]} holds {loaded[index]}, {load[index]} shifted in")
    if wrong:
        reasons.append(f"loaded state differs from the chain list at {len(wrong)} flops")

    # CAPTURED THROUGH THE CHAINS
    # Strobe j, before shift edge j + 1 of the unload, shows flop LENGTH - 1 - j of each chain.
    unload = read_lines(work / "netlist" / "unload.txt")
    if len(unload) != longest or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, line) for line in unload):
        raise Failure(f"{work}/netlist/unload.txt does not hold {longest} strobes of {CHAINS} chains")
    inverting = read_inversions(args.plusargs, lengths)
    expected = read_bits(work / "reference" / "flops.txt", count)
    mismatches = []
    unknown = 0
    for index, (chain, position, parity, name) in enumerate(order):
        strobe = unload[lengths[chain] - 1 - position][CHAINS - 1 - chain]
        value = str(int(strobe) ^ inverting[chain] ^ parity) if strobe in "01" else "x"
        if expected[index] not in "01" or value not in "01":
            unknown += 1
        if value != expected[index]:
            mismatches.append((name, value, expected[index]))
    toggled = sum(1 for index in range(count) if expected[index] != load[index])
    print(f"capture: the reference changes {toggled} of {count} chain flops")
    for name, value, wanted in mismatches[:args.show]:
        print(f"capture: {name} captured {value}, the reference {wanted}")
    if unknown:
        reasons.append(f"{unknown} chain bits unknown")
    if mismatches:
        reasons.append(f"{len(mismatches)} of {count} captured bits differ from the reference")

    # OUTSIDE THE CHAINS
    netlist_others = read_lines(work / "netlist" / "others.txt")
    reference_others = read_lines(work / "reference" / "others.txt")
    if len(netlist_others) != 1 or len(reference_others) != 1 or len(netlist_others[0]) != len(reference_others[0]):
        raise Failure("the registers outside the chains were not sampled alike in both simulations")
    other_bits = len(reference_others[0])
    other_mismatches = sum(1 for a, b in zip(*netlist_others, *reference_others) if a != b or a not in "01")
    macro_bits, macro_mismatches = compare_macros(work)
    print(f"outside the chains: {other_mismatches} of {other_bits} register bits and {macro_mismatches} of "
          f"{macro_bits} macro bits differ")
    if other_mismatches:
        reasons.append(f"{other_mismatches} register bits outside the chains differ")
    if macro_mismatches:
        reasons.append(f"{macro_mismatches} macro bits differ")

    # SHIFT
    # Every macro's clock gate is closed while scan_en is 1, so shift must leave the macros
    # unclocked and their contents whole.
    held = 0
    for line in read_lines(work / "netlist" / "shift.txt"):
        print(line)
        clocked = re.match(r"shift: (\d+) of \d+ macros clocked while scan_en was 1", line)
        changed = re.match(r"shift: (\d+) words changed in \d+ of \d+ macros while scan_en was 1", line)
        if clocked:
            held += 1
            if int(clocked.group(1)):
                reasons.append(f"{clocked.group(1)} macros clocked in shift")
        if changed:
            held += 1
            if int(changed.group(1)):
                reasons.append(f"{changed.group(1)} macro words changed in shift")
    if held != 2:
        reasons.append("the shift counts of the macros are missing")

    print(f"FIGURE capture_bits_compared {count}")
    print(f"FIGURE capture_mismatches {len(mismatches)}")
    print(f"FIGURE capture_other_bits_compared {other_bits + macro_bits}")
    print(f"FIGURE capture_other_mismatches {other_mismatches + macro_mismatches}")
    return reasons



def read_inversions(path, lengths):
    text = Path(path).read_text() if Path(path).is_file() else ""
    inverting = {int(chain): int(value) for chain, value in re.findall(r"\+invert(\d+)=([01])\b", text)}
    if sorted(inverting) != sorted(lengths):
        raise Failure(f"{path} does not give the inversion of every chain")
    return inverting


def compare_macros(work):
    shapes = {}
    for line in read_lines(work / "macros.txt"):
        index, _, depth, width = line.split()
        shapes[index] = (int(depth), int(width))
    netlist = read_lines(work / "netlist" / "macros.txt")
    reference = read_lines(work / "reference" / "macros.txt")
    words = sum(depth + 1 for depth, _ in shapes.values())
    if len(netlist) != words or len(reference) != words:
        raise Failure(f"the macros were not sampled in both simulations ({words} words expected)")
    bits = mismatches = 0
    for mine, theirs in zip(netlist, reference):
        index, word, value = mine.split()
        if theirs.split()[:2] != [index, word]:
            raise Failure(f"macro words out of step: {mine!r} against {theirs!r}")
        width = shapes[index][1]
        expected = theirs.split()[2]
        bits += width
        if re.fullmatch(r"[0-9a-f]+", value) and re.fullmatch(r"[0-9a-f]+", expected):
            mismatches += bin(int(value, 16) ^ int(expected, 16)).count("1")
        else:
            mismatches += width
    return bits, mismatches


# SELF-TEST INPUTS
def swap(args):
    order = read_order(args.order)
    bits = load_bits(args.seed, len(order))
    for index in range(len(order) - 1):
        if order[index][0] == order[index + 1][0] and bits[index] != bits[index + 1]:
            first, second = order[index], order[index + 1]
            order[index] = first[:3] + (second[3],)
            order[index + 1] = second[:3] + (first[3],)
            write_order(args.out, order)
            print(f"self-test: {first[3]} and {second[3]} swapped in the list of chain {first[0]}")
            return
    raise Failure("no two neighbours of a chain are loaded with different bits")


def alter(args):
    order = read_order(args.order)
    work = Path(args.work)
    load = read_bits(work / "load.txt", len(order))
    expected = read_bits(work / "reference" / "flops.txt", len(order))
    instances, loads = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master.startswith("INV") and pins.get("Y"):
            drivers[pins["Y"]] = name
    for index, (_, _, _, flop) in enumerate(order):
        net = instances[flop][1].get("D", "")
        inverter = drivers.get(net)
        if expected[index] == load[index] or not inverter or len(loads[net]) != 2:
            continue
        master = instances[inverter][0]
        buffer = re.sub(r"^INV\w*?_ASAP7", "BUFx2_ASAP7", master)
        text = Path(args.netlist).read_text()
        pattern = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+" + re.escape(inverter) + r"\s*\()", re.M)
        altered, replaced = pattern.subn(r"\g<1>" + buffer + r"\g<2>", text)
        if replaced != 1:
            raise Failure(f"{inverter} found {replaced} times in {args.netlist}")
        Path(args.out).write_text(altered)
        print(f"self-test: {inverter} before the D input of {flop} made a {buffer}")
        return
    raise Failure("no flop that the reference changes has an inverter of its own at D")


def main():
    parser = argparse.ArgumentParser(description="prepare and judge the scan capture test")
    parser.add_argument("step", choices=("prepare", "compare", "swap", "alter"))
    parser.add_argument("--netlist")
    parser.add_argument("--reference")
    parser.add_argument("--renamed", help="spare flops that hold registers of the reference")
    parser.add_argument("--order", required=True)
    parser.add_argument("--plusargs")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    try:
        if args.step == "compare":
            reasons = compare(args)
            print(f"CAPTURE FAIL: {'; '.join(reasons)}" if reasons else "CAPTURE PASS")
            sys.exit(1 if reasons else 0)
        {"prepare": prepare, "swap": swap, "alter": alter}[args.step](args)
    except (Failure, OSError) as error:
        print(f"CAPTURE FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
