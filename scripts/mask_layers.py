"""Layers on which two GDS files of the block differ.

    klayout -zz -r scripts/mask_layers.py -rd before=A.gds -rd after=B.gds [-rd out=FILE.tsv] [-rd metal_only=1]

Each layer's flattened shapes are compared (XOR), labels aside. With
metal_only=1 the script fails unless every changed layer is a metal, a via
or a pin, label or text layer of one, as a metal-only change must leave the
base layers alone.
"""
import os
import re
import sys

import pya

before = globals().get("before")
after = globals().get("after")
if not before or not after:
    raise SystemExit("mask_layers: give -rd before=FILE -rd after=FILE")
for path in (before, after):
    if not os.path.isfile(path):
        raise SystemExit(f"mask_layers: no GDS at {path}")
metal_only = globals().get("metal_only", "0") == "1"

# layer names from the kit's layer properties
lyp = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(lyp):
    raise SystemExit(f"mask_layers: no layer properties at {lyp}")
names = {}
for block in re.findall(r"<properties>(.*?)</properties>", open(lyp).read(), re.S):
    name = re.search(r"<name>(.*?)</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if name and source:
        names[(int(source.group(1)), int(source.group(2)))] = name.group(1)

layouts = []
for path in (before, after):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"mask_layers: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", "4"))
rows = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(pya.LayerInfo(*key))
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec(index), store)
        regions.append(region)
    changed = (regions[0] ^ regions[1]).merged()
    area = changed.area() * layouts[0].dbu * layouts[0].dbu
    if not changed.is_empty():
        rows.append((names.get(key, "unnamed"), f"{key[0]}/{key[1]}", changed.count(), area))

wrong = [row for row in rows if not re.match(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.", row[0])]
lines = ["layer\tsource\tpolygons\tarea_um2"] + [f"{name}\t{source}\t{count}\t{area:.3f}" for name, source, count, area in rows]
out = globals().get("out")
if out:
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"mask_layers: {len(rows)} of {len(keys)} layers differ: {', '.join(row[0] for row in rows) or 'none'}")
if metal_only and wrong:
    print(f"MASK LAYERS FAIL: layers other than metal and via differ: {', '.join(row[0] for row in wrong)}")
    sys.exit(1)
if metal_only:
    print("MASK LAYERS PASS: only metal and via layers differ")
