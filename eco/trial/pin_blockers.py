# Nets of the base whose wires cover a pin of a spare in use
#
#     openroad -python -exit eco/trial/pin_blockers.py EDITED.odb OUT.txt
#
# The base's router runs Metal2 and Via1 over the open pins of unused
# spares. Held in place, such a wire leaves the router no access to the pin
# once the spare is used (run r26's trial: two markers at a spare flop's
# output), so the edit routes these nets again with the touched ones.
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

pins = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or "_hold_" in name:
        continue
    if not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getId(), name))

blockers = {}
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via.getBottomLayer().getName() != "Metal1":
                    continue
            elif item.getTechLayer().getName() != "Metal2":
                continue
            x0, y0, x1, y1 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
            for px0, py0, px1, py1, pin_net, inst_name in pins:
                if pin_net != net.getId() and x0 < px1 and x1 > px0 and y0 < py1 and y1 > py0:
                    blockers.setdefault(net.getName(), set()).add(inst_name)

with open(target, "w") as handle:
    for name in sorted(blockers):
        handle.write(name + "\n")
for name in sorted(blockers):
    print("pin_blockers: %s covers a pin of %s" % (name, ", ".join(sorted(blockers[name]))))
print("pin_blockers: %d nets cover pins of the spares in use" % len(blockers))
