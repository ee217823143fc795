#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "scan"))
from chains import INSTANCE, read_netlist  # noqa: E402
from breakdown import read_pin_directions  # noqa: E402

# Two netlists of synthesis, register by register: the registers and ports that reach each
# register's next state through logic alone. A register that only one netlist holds, or whose
# inputs differ, is where the RTL changed; its cone in the new netlist is the logic that a
# metal-only patch must build. Synthesis restructures logic freely between runs, so cones are
# compared by their inputs, not gate by gate.
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
STATE_INPUTS = ("D", "SE", "SI", "RESETN", "SETN", "ENA", "SE")


def plain(name):
    return name.lstrip("\\").strip()


def cones(path, outputs):
    instances, _ = read_netlist(path)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                continue
            drivers[net] = (name, master, pins)
    # A macro's output bus is a concatenation of bit nets, each of which names the macro's pin.
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if not master.startswith("fake"):
            continue
        for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
            if pin in outputs.get(master, ()):
                for index, bit in enumerate(reversed(bits.split(","))):
                    drivers[bit.strip()] = (f"{plain(name)}.{pin}[{index}]", "fake", {})
    memo = {}

    def reach(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = drivers.get(net)
        if driver is None:
            found = frozenset([f"port or constant {net}"])
        else:
            name, master, pins = driver
            if STATE.match(master):
                found = frozenset([plain(name)])
            else:
                found = frozenset().union(*(reach(other) for pin, other in pins.items()
                                            if pin not in outputs.get(master, ()) and other))
        memo[net] = found
        return found

    result = {}
    gates = {}
    for name, (master, pins) in instances.items():
        if STATE.match(master) and not master.startswith("fake"):
            inputs = frozenset().union(*(reach(net) for pin, net in pins.items() if pin in STATE_INPUTS and net))
            result[plain(name)] = inputs
            gates[plain(name)] = pins.get("D")
    return result, drivers, gates


def cone_gates(net, drivers, seen):
    driver = drivers.get(net)
    if driver is None or net in seen:
        return
    seen.add(net)
    name, master, pins = driver
    if STATE.match(master):
        return
    yield plain(name), master
    for other in pins.values():
        yield from cone_gates(other, drivers, seen)


parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist of synthesis of the released RTL")
parser.add_argument("--new", required=True, help="netlist of synthesis of the changed RTL")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

sys.setrecursionlimit(200000)
outputs = {master: {pin for pin, direction in pins.items() if direction == "OUTPUT"}
           for master, pins in read_pin_directions(args.lef).items()}
old, _, _ = cones(args.old, outputs)
new, drivers, d_nets = cones(args.new, outputs)

added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
changed = sorted(name for name in set(new) & set(old) if new[name] != old[name])
print(f"registers: {len(old)} in the old netlist, {len(new)} in the new one")
print(f"registers only in the new netlist: {len(added)}")
print(f"registers only in the old netlist: {len(removed)}")
print(f"registers whose inputs changed: {len(changed)}")
for name in added:
    print(f"  new {name}: inputs {', '.join(sorted(new[name]))}")
for name in removed:
    print(f"  gone {name}")
for name in changed:
    gained = sorted(new[name] - old[name])
    lost = sorted(old[name] - new[name])
    gates = list(cone_gates(d_nets[name], drivers, set()))
    print(f"  changed {name}: gained {', '.join(gained) or 'none'}; lost {', '.join(lost) or 'none'}; "
          f"{len(gates)} gates in its cone in the new netlist")
