"""Doctored database: a spare inverter taken into logic, as a metal-only change would.

    openroad -python -exit tests/spares/use_spare.py IN.odb OUT.odb

Its input moves from the holding net to the output net of the nearest logic
cell, and its output drives a new net.
"""
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

spares = sorted(inst.getName() for inst in block.getInsts()
                if inst.getName().startswith("spare_") and inst.getName().endswith("_inv_0"))
if not spares:
    sys.exit(f"no spare inverter in {source}")
spare = block.findInst(spares[0])
x, y = spare.getLocation()

best = None
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "SIGNAL":
            ix, iy = inst.getLocation()
            distance = abs(ix - x) + abs(iy - y)
            if best is None or distance < best[0]:
                best = (distance, net)
if best is None:
    sys.exit("no logic net found")

# dont_touch stops odb's connect, so it is lifted for the change and set again
holding = spare.findITerm("A").getNet()
holding.setDoNotTouch(False)
spare.setDoNotTouch(False)
spare.findITerm("A").connect(best[1])
output = odb.dbNet_create(block, spare.getName() + "_eco")
spare.findITerm("Y").connect(output)
holding.setDoNotTouch(True)
spare.setDoNotTouch(True)
odb.write_db(db, target)
print(f"used {spare.getName()}: A on {best[1].getName()}, Y on {output.getName()}")
