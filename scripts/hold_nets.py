import argparse
import sys

import odb
from openroad import Design, Tech

# The router moves wires of other nets to make way, dont_touch or not. In this copy every signal
# net but the changed ones becomes a special net whose shapes are its old wires, which the router
# treats as fixed metal, so that only the changed nets get wire.
parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_path)
block = design.getBlock()

changed = set(open(args.changed).read().split())
missing = [name for name in changed if block.findNet(name) is None]
if not changed or missing:
    sys.exit(f"hold_nets: changed nets missing from the layout: {missing or 'none listed'}")

# SHAPES TO SPECIAL WIRES
held = shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

print(f"hold_nets: {held} nets held as special wires ({shapes} shapes), {len(changed)} left to route")
odb.write_def(block, args.out)
