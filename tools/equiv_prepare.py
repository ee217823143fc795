import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit("equiv_prepare: " + message)


def remove_ports(text, top, ports):
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not header:
        fail("no module %s in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail("%s is no port of %s" % (port, top))
    kept = [name for name in names if name not in ports]

    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        fail("module %s has no end" % top)
    body = text[header.end():body_end]
    for port in ports:
        pattern = r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, lambda m: "%swire%s %s;" % (m.group(1), m.group(2) or "", port),
                              body, flags=re.M)
        if count != 1:
            fail("%s is declared as an output %d times" % (port, count))

    head = "module %s (%s);" % (top, ",\n    ".join(kept))
    return text[:header.start()] + head + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
golden = parser.add_mutually_exclusive_group(required=True)
golden.add_argument("--reference")
golden.add_argument("--golden-netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
args = parser.parse_args()

# The checker refuses paths through symbolic links and inputs in its own folder.
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, "in")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(inputs)

needed = [args.netlist]
if args.reference:
    needed += [args.reference, args.reference + ".boxes"]
else:
    needed.append(args.golden_netlist)
if args.stages:
    needed.append(os.path.join(args.stages, "hints.lec"))
for path in needed + args.lib:
    if not os.path.isfile(path):
        fail("%s is missing" % path)


def copy_netlist(source_path, target_name):
    with open(source_path) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, target_name), "w") as target:
        target.write(text)


# INPUTS
# A reference of the RTL already lacks the removed ports; a golden netlist loses them as the
# candidate does.
if args.reference:
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    golden_paths = "['in/ref.v', 'in/ref.v.boxes']"
    candidate_paths = "['in/net.v', 'in/ref.v.boxes']"
else:
    copy_netlist(args.golden_netlist, "golden.v")
    golden_paths = "'in/golden.v'"
    candidate_paths = "'in/net.v'"
copy_netlist(args.netlist, "net.v")
if args.stages:
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# JOB
constants = {}
for item in args.hold:
    name, _, value = item.partition("=")
    if value not in ("0", "1"):
        fail("hold %s needs a value of 0 or 1" % item)
    constants[name] = value

lines = [
    "input_paths:",
    "  - " + golden_paths,
    "  - " + candidate_paths,
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    "liberty_files: " + quoted(args.lib),
    "mode: replace",
    "golden_x: free",
    "clock: " + quoted(args.clock),
    "threads: %d" % args.threads,
    "budget_wall_s: %d" % args.wall,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if args.reference:
    lines.append("coarse_cells: true")
if args.stages:
    lines.append("hints: ['in/stages']")
# Several clocks need the control rule off, which leaves glitches and crossings unchecked.
if len(args.clock) > 1:
    lines.append("control_rule: off")
if constants:
    lines.append("constants: {%s}" % ", ".join("%s: %s" % item for item in sorted(constants.items())))

with open(os.path.join(folder, "job.yaml"), "w") as job:
    job.write("\n".join(lines) + "\n")
print(folder)
