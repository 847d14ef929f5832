# Detailed routing of the trial's touched nets with every other wire held
#
#     openroad -python -exit eco/trial/trial_route.py IN.odb OUT.odb
#
# The router reroutes the neighbours of new wires, clock trunks among them,
# and marking wires FIXED does not stop it. So every other signal net is
# made special for the run, its wire detached and copied into special
# wires, which the router only avoids. The wires go back unchanged
# afterwards. The touched nets are listed in STEM_nets.txt beside IN, where
# STEM is $ECO_STEM (6_0_trial unless set).
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
stem = os.environ.get("ECO_STEM", "6_0_trial")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
with open(os.path.join(os.path.dirname(source), stem + "_nets.txt")) as handle:
    touched = [line.strip() for line in handle if line.strip()]
touched_nets = []
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit("trial_route: no net %s" % name)
    touched_nets.append(net)
touched_ids = {net.getId() for net in touched_nets}


def shapes(wire):
    """each shape of a wire as ('via', via, x, y) or ('box', layer, x0, y0, x1, y1)"""
    # The iterator refills one shape object, so its values are copied at once.
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                found.append(("via", item.getTechVia() or item.getVia(), shape.point.getX(), shape.point.getY()))
            else:
                found.append(("box", item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return found


# The router's patches (the RECT entries of a routed net in DEF, mostly
# 0.2 x 0.57 um of Metal2 below a via) are part of a wire but not of its
# paths, and the Python API cannot read them (dbWireDecoder.getRect takes
# C++ references). They are read from a DEF of the block. Without them, the
# trial's new wires passed 0.17 um from four held patches, which the router
# did not see and sign-off's routing check reported as Metal2 spacing errors.
def patches():
    path = os.path.join(os.path.dirname(target), stem + "_patches.def")
    odb.write_def(block, path)
    found = {}
    name = None
    inside = False
    rect = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1)
            match = rect.search(line)
            if match:
                layer = tech.getDB().getTech().findLayer(match.group(1))
                if layer is None:
                    sys.exit("trial_route: no layer %s in a patch of %s" % (match.group(1), name))
                x, y, x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                found.setdefault(name, []).append((layer, x + x0, y + y0, x + x1, y + y1))
    os.remove(path)
    return found


# held nets
# Their global routes go too, since the router reads a special net's guides
# and stops when they do not reach its pins (DRT-0218). They are put back
# with the wires.
def hold():
    held = []
    boxes = 0
    patched = patches()
    for net in block.getNets():
        if net.isSpecial() or net.getId() in touched_ids or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for entry in shapes(wire):
            if entry[0] == "via":
                odb.dbSBox_create(special, entry[1], entry[2], entry[3], "NONE")
            else:
                odb.dbSBox_create(special, *entry[1:], "NONE")
            boxes += 1
        for layer, x0, y0, x1, y1 in patched.get(net.getName(), []):
            odb.dbSBox_create(special, layer, x0, y0, x1, y1, "NONE")
            boxes += 1
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    return held, boxes


def put_back(held):
    for net, wire, guides in held:
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)


# The base's stored pin access refers to access points of pins that the
# held nets now make special, and the router stops on them when it writes
# back (DRT-0300). It is cleared, and the router works it out again.
def clear_pin_access():
    depth = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            for index in range(depth):
                master.clearPinAccess(index)
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()


# route
# A marker that the held wires cause does not go away in later iterations,
# so the router stops after eight.
design.evalTclString("set_routing_layers -signal %s-%s" % (os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"]))
report = os.path.join(os.path.dirname(target), stem + "_drc.rpt")
held, boxes = hold()
print("trial_route: %d nets held as %d special shapes, %d nets to route" % (len(held), boxes, len(touched_nets)))
clear_pin_access()
result = design.evalTclString("detailed_route -or_seed 42 -droute_end_iter 8 -output_drc %s -verbose 1" % report)
print("trial_route: detailed_route returned '%s'" % result)
markers = 0
if os.path.exists(report):
    with open(report) as handle:
        markers = sum(1 for line in handle if "violation type" in line)
put_back(held)
print("trial_route: %d router markers" % markers)

unrouted = [net.getName() for net in touched_nets if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit("trial_route: %d touched nets have no wire: %s" % (len(unrouted), " ".join(unrouted[:10])))
antenna = design.evalTclString("check_antennas")
print("trial_route: check_antennas returned %s" % antenna)
if markers:
    sys.exit("trial_route: the router left %d markers" % markers)
odb.write_db(block.getDataBase(), target)
print("trial_route: wrote %s" % target)
