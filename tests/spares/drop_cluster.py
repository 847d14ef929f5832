"""Doctored database: one spare cluster taken out, with its holding nets.

    openroad -python -exit tests/spares/drop_cluster.py IN.odb OUT.odb [second|last|CLUSTER]

By default the second cluster of the domain with most clusters goes, which
leaves a gap in that domain's numbers; "last" takes its last one, which only
the plan shows missing.
"""
import re
import sys
from collections import defaultdict

import odb

source, target = sys.argv[1:3]
which = sys.argv[3] if len(sys.argv) > 3 else "second"
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

clusters = defaultdict(list)
for inst in block.getInsts():
    match = re.match(r"^(spare_[a-z][a-z0-9_]*?)_(\d+)_[a-z0-9]+_\d+$", inst.getName())
    if match:
        clusters[match.group(1)].append(int(match.group(2)))
if not clusters:
    sys.exit(f"no spare cells in {source}")
if which in ("second", "last"):
    domain = max(sorted(clusters), key=lambda name: len(set(clusters[name])))
    numbers = sorted(set(clusters[domain]))
    if len(numbers) < 3:
        sys.exit(f"{domain} has {len(numbers)} clusters, three needed")
    prefix = f"{domain}_{numbers[1 if which == 'second' else -1]:02d}"
else:
    prefix = which

cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix + "_")]
nets = [net for net in block.getNets() if re.match(re.escape(prefix) + r"_hold_\d+_lo$", net.getName())]
if not cells:
    sys.exit(f"no cells of {prefix} in {source}")
for net in nets:
    net.setDoNotTouch(False)
for inst in cells:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
for net in nets:
    odb.dbNet.destroy(net)
odb.write_db(db, target)
print(f"dropped cluster {prefix}: {len(cells)} cells, {len(nets)} holding nets")
