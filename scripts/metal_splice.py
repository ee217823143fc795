#!/usr/bin/env python3
import argparse
import re
import sys

# The patched DEF keeps every held net's wiring as the base layout wrote it. The router's copy,
# in which those nets were special, gives the wiring of the changed nets, which replaces their
# unrouted entries here. Nothing else of the patched DEF is touched.
NET_START = re.compile(r"^    - (\S+)")


def fail(message):
    sys.exit(f"metal_splice: {message}")


def read_nets(path):
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = lines.index("END NETS", start)
    except (StopIteration, ValueError):
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            if current is not None:
                fail(f"{path}: net {current} has no end")
            current = match.group(1)
            entries[current] = [line]
            order.append(current)
        elif current is None:
            fail(f"{path}: line outside a net: {line}")
        else:
            entries[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: net {current} has no end")
    return lines, start, end, entries, order


def pins(entry):
    head = " ".join(entry).split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def via_names(path):
    text = open(path).read()
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    return set(re.findall(r"^    - (\S+)", match.group(1), re.M)) if match else set()


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = open(args.changed).read().split()
if not changed:
    fail(f"{args.changed} lists no net")
lines, start, end, patched, order = read_nets(args.patched)
_, _, _, routed, _ = read_nets(args.routed)

# SPLICE
for name in changed:
    if name not in patched or name not in routed:
        fail(f"net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
    if any(" + ROUTED " in line or line.lstrip().startswith("+ ROUTED") for line in patched[name]):
        fail(f"net {name} still has wiring in the patched DEF")
    if pins(patched[name]) != pins(routed[name]):
        fail(f"net {name} has other pins in the routed DEF")
    if not any("ROUTED" in line for line in routed[name]):
        fail(f"net {name} was not routed")
    patched[name] = routed[name]

# The changed nets may use only vias that the patched DEF defines or the LEF holds.
own_vias = via_names(args.routed) - via_names(args.patched)
for name in changed:
    used = set(re.findall(r"\) (\S+)", " ".join(patched[name]))) & own_vias
    if used:
        fail(f"net {name} uses vias that the patched DEF does not define: {sorted(used)}")

body = [line for name in order for line in patched[name]]
out = lines[:start + 1] + body + lines[end:]
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"metal_splice: wiring of {len(changed)} nets taken from {args.routed}")
