#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
# Spare cells for metal-only changes are in no chain.
SPARE = "spare_"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    instances = {}
    loads = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_stage(instances, loads, net):
    """Follow a net through buffers and inverters to the single scan element that it feeds."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master.startswith("DLL") and name.startswith("scan_lockup_") and pin == "D":
                found.append(("lockup", name, inversions))
            elif name.startswith("scan_out_gate_") and pin == "A":
                found.append(("gate", name, inversions))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                queue.append((pins.get("Y", ""), inversions))
            elif master.startswith("INV") and pin == "A":
                queue.append((pins.get("Y", ""), inversions + 1))
    return found


def reaches_port(instances, loads, net, port):
    queue = [net]
    while queue:
        current = queue.pop()
        if current == port:
            return True
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if re.match(r"(BUF|HB)", master) and pin == "A":
                queue.append(pins.get("Y", ""))
    return False


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance-pct", type=float, default=5.0)
    parser.add_argument("--plusargs", help="file for the bench's plusargs")
    parser.add_argument("--order", help="file for the flops of each chain, from scan_in to scan_out")
    parser.add_argument("--require", nargs="*", default=[],
                        help="registers (netlist names up to the cell suffix) that must be scan flops in a chain")
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH") and not name.startswith(SPARE)}
    spares = sum(1 for name, (master, _) in instances.items() if master.startswith("SDFH") and name.startswith(SPARE))
    used = set()
    errors = []
    chains = []
    order = []
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        lockups = 0
        while True:
            found = next_stage(instances, loads, net)
            if len(found) != 1:
                errors.append(f"chain {chain}: {len(found)} scan loads after {length} flops on {net}")
                break
            kind, name, inverted = found[0]
            inversions += inverted
            master, pins = instances[name]
            if kind == "gate":
                if not reaches_port(instances, loads, pins.get("Y", ""), f"scan_out[{chain}]"):
                    errors.append(f"chain {chain}: {name} does not drive scan_out[{chain}]")
                break
            if kind == "lockup":
                lockups += 1
                net = pins.get("Q", "")
                continue
            if name in used:
                errors.append(f"chain {chain}: {name} is in a chain already")
                break
            used.add(name)
            inversions += 1
            order.append((chain, length, name, inversions % 2))
            length += 1
            net = pins.get("QN", "")
        chains.append((length, inversions % 2, lockups))
        print(f"chain {chain}: {length} flops, {lockups} lockup latches, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")

    if len(used) != len(flops):
        errors.append(f"{len(flops) - len(used)} of {len(flops)} scan flops are in no chain")
    lengths = [length for length, _, _ in chains]
    if min(lengths) == 0 or max(lengths) > (1 + args.balance_pct / 100) * min(lengths):
        errors.append(f"chains of {min(lengths)} to {max(lengths)} flops are not within {args.balance_pct}%")
    print(f"FIGURE scan_flops {len(flops)}")
    print(f"FIGURE scan_spare_flops_outside {spares}")
    print(f"FIGURE scan_chain_shortest {min(lengths)}")
    print(f"FIGURE scan_chain_longest {max(lengths)}")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, (length, inverting, _) in enumerate(chains):
                handle.write(f"+length{chain}={length} +invert{chain}={inverting}\n")
    if args.order:
        # QN of a flop shows the bit that entered at scan_in, inverted where the parity is 1
        with open(args.order, "w") as handle:
            handle.write("chain position parity flop\n")
            for chain, position, name, parity in order:
                handle.write(f"{chain} {position} {parity} {name}\n")
    # REQUIRED REGISTERS
    # Registers named by the caller must each be one scan flop of a traced chain, found by their
    # name up to the suffix that synthesis gives the cell.
    position = {name: (chain, place) for chain, place, name, _ in order}
    for register in args.require:
        cells = [name for name in instances if name.lstrip("\\").split("$")[0] == register]
        chained = [name for name in cells if name in position]
        if len(cells) != 1:
            errors.append(f"required register {register}: {len(cells)} cells of that name")
        elif not chained:
            errors.append(f"required register {register}: {cells[0]} ({instances[cells[0]][0]}) is in no chain")
        else:
            chain, place = position[chained[0]]
            print(f"FIGURE scan_required {register} chain {chain} position {place}")
    for error in errors:
        print(f"MISS {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
