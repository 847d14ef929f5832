#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (TM2.bR) of the block with the chip's straps over it."""

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FINAL_GDS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/rosarno_drx/eco/6_final.gds")
KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"

# TM2.bR, checked against the kit's rule values at every run
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

# chip straps over the block (integration notes, section Power)
STRAP_WIDTH_UM = 10.0
STRAP_PITCH_UM = 180.0
STRAP_CENTRES_UM = {"VDD": 45.0, "VSS": 135.0}
# The straps go on past the block, so they are drawn beyond its outline to
# keep a run near the east or west edge at its full length.
STRAP_OVERHANG_UM = 60.0

# nearest wide-line spacing, reported for the margin
SEARCH_UM = 200.0


class CheckError(Exception):
    pass


def kit_file(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(pdk, KLAYOUT_TECH, *parts)
    if not os.path.isfile(path):
        raise CheckError(f"missing kit file {path}")
    return path


def kit_layer(name):
    tree = ElementTree.parse(kit_file("sg13g2.lyp"))
    for entry in tree.iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise CheckError(f"layer {name} not in the kit's layer properties")


def check_kit_rule():
    with open(kit_file("drc/rule_decks/sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)

    def find(key):
        if isinstance(rules, dict):
            stack = [rules]
            while stack:
                item = stack.pop()
                if key in item:
                    return float(item[key])
                stack.extend(value for value in item.values() if isinstance(value, dict))
        raise CheckError(f"kit rule value {key} not found")

    kit = {"TM2_bR": find("TM2_bR"), "TM2_bR_w": find("TM2_bR_w"), "TM2_bR_cr": find("TM2_bR_cr")}
    ours = {"TM2_bR": SPACE_UM, "TM2_bR_w": WIDE_UM, "TM2_bR_cr": RUN_UM}
    if kit != ours:
        raise CheckError(f"rule values {ours} differ from the kit's {kit}")
    return kit


def load(gds, top_name, layers):
    if not os.path.isfile(gds):
        raise CheckError(f"missing GDS {gds}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.set_layer_map(layer_map, False)
    try:
        layout.read(gds, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")

    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {gds}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise CheckError(f"{len(tops)} top cells in {gds}; name one with --top")

    regions = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        regions.append(region)
    return layout, top, regions


def unique_pairs(edge_pairs):
    """Each facing pair once, whichever line the check started from."""
    found = {}
    for pair in edge_pairs.each():
        ends = []
        for edge in (pair.first, pair.second):
            points = sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])
            ends.append(tuple(points))
        found.setdefault(tuple(sorted(ends)), pair)
    return list(found.values())


def chip_straps(die, dbu):
    """The chip's TopMetal2 straps over the outline, as (net, centre in um, box)."""
    left = die.left - round(STRAP_OVERHANG_UM / dbu)
    right = die.right + round(STRAP_OVERHANG_UM / dbu)
    half = round(STRAP_WIDTH_UM / 2 / dbu)
    height_um = die.height() * dbu
    straps = []
    for net, offset in STRAP_CENTRES_UM.items():
        centre_um = offset
        while centre_um - STRAP_WIDTH_UM / 2 < height_um:
            centre = die.bottom + round(centre_um / dbu)
            straps.append((net, centre_um, db.Box(left, centre - half, right, centre + half)))
            centre_um += STRAP_PITCH_UM
    return sorted(straps, key=lambda strap: strap[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default=FINAL_GDS)
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="block outline in um, where the GDS has no boundary shape")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/layoutchk"))
    args = parser.parse_args()

    try:
        check_kit_rule()
        topmetal2 = kit_layer("TopMetal2.drawing")
        boundary = kit_layer("prBoundary.boundary")
        inductor = kit_layer("IND.drawing")
        layout, top, (own, outline, inductors) = load(args.gds, args.top, [topmetal2, boundary, inductor])
        dbu = layout.dbu

        if args.die:
            die = db.DBox(*args.die).to_itype(dbu)
        elif not outline.is_empty():
            die = outline.bbox()
        else:
            raise CheckError(f"no outline on {boundary[0]}/{boundary[1]} in {args.gds}; give --die")

        straps = chip_straps(die, dbu)
        if not straps:
            raise CheckError("no chip strap falls within the outline")
        assumed = db.Region()
        for _, _, box in straps:
            assumed.insert(box)

        # lines and their wide parts, as the kit's deck derives them
        lines = (own + assumed).merged()
        half_wide = round(WIDE_UM / 2 / dbu)
        wide = (lines - inductors).sized(-half_wide).sized(half_wide)
        min_run = round(RUN_UM / dbu) + 1

        # Shielding stays off: the wide part shares its edges with its own
        # line, and those coincident edges would otherwise shield every
        # neighbour from the measurement.
        violations = unique_pairs(lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian,
                                                         None, min_run, None, False))
        nearby = unique_pairs(lines.separation_check(wide, round(SEARCH_UM / dbu), False, db.Region.Euclidian,
                                                     None, min_run, None, False))
    except CheckError as error:
        print(f"TM2 FAIL: {error}")
        return 1

    line_count = lines.count()
    wide_count = wide.merged().count()
    pairs = wide_count * (line_count - 1) - wide_count * (wide_count - 1) // 2
    closest = min((pair.distance() for pair in nearby), default=None)

    print(f"TopMetal2 of {os.path.basename(args.gds)} ({top.name}), outline "
          f"{die.left * dbu:.2f},{die.bottom * dbu:.2f} to {die.right * dbu:.2f},{die.top * dbu:.2f} um")
    print(f"Rule TM2.bR: space >= {SPACE_UM} um where one line is wider than {WIDE_UM} um "
          f"and the run is over {RUN_UM} um (kit values agree)")
    rows = [
        ("own shapes", own.count()),
        ("assumed straps", f"{len(straps)} ({sum(net == 'VDD' for net, _, _ in straps)} VDD, "
                           f"{sum(net == 'VSS' for net, _, _ in straps)} VSS)"),
        ("lines after merge", line_count),
        ("wide lines", wide_count),
        ("pairs checked", pairs),
        (f"closest spacing, run over {RUN_UM:g} um",
         f"{closest * dbu:.3f} um" if closest is not None else f"none within {SEARCH_UM:g} um"),
        ("violations", len(violations)),
    ]
    for label, value in rows:
        print(f"  {label:<32} {value}")
    print("  strap centres (um from the south edge): " +
          ", ".join(f"{net} {centre:g}" for net, centre, _ in straps))

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "tm2_violations.tsv")
    with open(report, "w") as handle:
        handle.write("space_um\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for pair in violations:
            centre1 = pair.first.bbox().center()
            centre2 = pair.second.bbox().center()
            handle.write(f"{pair.distance() * dbu:.3f}\t{centre1.x * dbu:.3f}\t{centre1.y * dbu:.3f}"
                         f"\t{centre2.x * dbu:.3f}\t{centre2.y * dbu:.3f}\n")
    for pair in violations[:10]:
        box = pair.bbox()
        print(f"  violation: {pair.distance() * dbu:.3f} um at "
              f"{box.left * dbu:.2f},{box.bottom * dbu:.2f} to {box.right * dbu:.2f},{box.top * dbu:.2f}")
    print(f"Table: {report}")

    if violations:
        print(f"TM2 FAIL: {len(violations)} TM2.bR violations")
        return 1
    print("TM2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
