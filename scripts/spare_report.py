"""Spare cells of rosarno_drx: counts, clusters, reach and share.

    openroad -python -exit scripts/spare_report.py DATABASE --out FOLDER
        [--plan 3_3_spare_plan.tsv] [--limit 250] [--used NAME,...] [--used-file FILE]
"""
import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np
import odb

HOLD_MASTER = "sg13g2_tielo"
MOVE_LIMIT = 40.0
SPARE_NAME = re.compile(r"^spare_([a-z][a-z0-9_]*?)_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")
PHYSICAL_NAMES = re.compile(r"fill|decap|antenna|tap", re.I)
BUFFER_NAMES = re.compile(r"^sg13g2_(buf|dlygate)")
TIE_NAMES = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_STAGES = re.compile(r"^sg13g2_(buf|inv|dlygate)")

problems = []


def problem(text):
    problems.append(text)


def fail_now(text):
    print(f"SPARES FAIL: {text}")
    sys.exit(1)


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def cluster_name(domain, index):
    return f"spare_{domain}_{index:02d}"


def read_mix(path):
    """cluster mix and holding fanout of the flow's spare script"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail_now(f"cannot read the cluster mix in {path}: {error}")
    mix = re.search(r"^set spare_mix \{([^}]*)\}", text, re.M)
    fanout = re.search(r"^set spare_hold_fanout (\d+)\s*$", text, re.M)
    if not mix or not fanout:
        fail_now(f"{path} sets no spare_mix or spare_hold_fanout")
    words = mix.group(1).split()
    if not words or len(words) % 3 or not all(word.isdigit() for word in words[1::3]):
        fail_now(f"the spare_mix of {path} is not master, count, short name: {' '.join(words)}")
    return [(short, master, int(count)) for master, count, short in zip(words[::3], words[1::3], words[2::3])], \
        int(fanout.group(1))


def read_used(args):
    names = []
    for item in args.used or []:
        names += [name.strip() for name in item.split(",") if name.strip()]
    for path in args.used_file or []:
        try:
            with open(path) as handle:
                for line in handle:
                    line = line.split("#", 1)[0].strip()
                    if line:
                        names += line.replace(",", " ").split()
        except OSError as error:
            fail_now(f"cannot read the used list {path}: {error}")
    return set(names)


def read_plan(path):
    plan = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail_now(f"cannot read the plan {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            domain, index, x, y = fields
            plan[(domain, int(index))] = (float(x), float(y))
        except ValueError:
            fail_now(f"{path} line {number} is not domain, index, x, y: {line.strip()!r}")
    if not plan:
        fail_now(f"the plan {path} has no clusters")
    return plan


def sha1_of(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def nearest(points, targets, chunk=8192):
    """Manhattan distance from each point to its nearest target, and that target's row"""
    distance = np.empty(len(points))
    which = np.empty(len(points), int)
    for start in range(0, len(points), chunk):
        part = points[start:start + chunk]
        span = (np.abs(part[:, None, 0] - targets[None, :, 0])
                + np.abs(part[:, None, 1] - targets[None, :, 1]))
        which[start:start + chunk] = span.argmin(1)
        distance[start:start + chunk] = span.min(1)
    return distance, which


def main():
    parser = argparse.ArgumentParser(description="spare cells of rosarno_drx")
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--limit", type=float, default=250.0)
    parser.add_argument("--mix", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                      "spares.tcl"), help="the flow script that sets spare_mix")
    parser.add_argument("--used", action="append", help="spares that a metal-only change connected, NAME,...")
    parser.add_argument("--used-file", action="append", help="file of such names, one a line")
    args = parser.parse_args()
    start = time.time()
    used_names = read_used(args)
    mix, hold_fanout = read_mix(args.mix)
    master_of = {short: master for short, master, _ in mix}
    plan = read_plan(args.plan) if args.plan else None

    if not os.path.isfile(args.database):
        fail_now(f"cannot read {args.database}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
    except Exception as error:
        fail_now(f"cannot read {args.database}: {error}")
    dbu = block.getDbUnitsPerMicron()
    database_sha1 = sha1_of(args.database)[:12]

    # standard cells
    insts = []
    index_of = {}
    xy = []
    masters = []
    physical = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or not kind.startswith("CORE"):
            continue
        if kind in PHYSICAL_TYPES or PHYSICAL_NAMES.search(master.getName()):
            physical += 1
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        box = inst.getBBox()
        index_of[inst.getId()] = len(insts)
        insts.append(inst)
        masters.append(master.getName())
        xy.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if not insts:
        fail_now(f"no standard cells in {args.database}")
    if unplaced:
        fail_now(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")
    xy = np.array(xy)
    names = [inst.getName() for inst in insts]
    is_spare = np.array([name.startswith("spare_") for name in names])

    # spares by cluster
    clusters = defaultdict(dict)
    for row in np.nonzero(is_spare)[0]:
        match = SPARE_NAME.match(names[row])
        if not match:
            problem(f"{names[row]} is not named spare_<domain>_<cluster>_<type>_<k>")
            continue
        domain, index, short, k = match.groups()
        clusters[(domain, int(index))][(short, int(k))] = row
    if not clusters:
        fail_now(f"no spare cells in {args.database}")
    missing_used = sorted(used_names - {names[row] for row in np.nonzero(is_spare)[0]})
    for name in missing_used:
        problem(f"{name} is named as used but is no spare cell of the database")

    # clock domain of each flop, from its clock pin back to a port
    flop_masters = {}

    def is_flop(master):
        name = master.getName()
        if name not in flop_masters:
            terms = {term.getName() for term in master.getMTerms()}
            flop_masters[name] = master.isSequential() and "CLK" in terms and "GCLK" not in terms
        return flop_masters[name]

    traced = {}

    def clock_port(net):
        seen = []
        port = None
        while net is not None and len(seen) < 200:
            if net.getId() in traced:
                port = traced[net.getId()]
                break
            seen.append(net.getId())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if ports and not drivers:
                port = ports[0]
                break
            if len(drivers) != 1 or ports:
                break
            cell = drivers[0].getInst()
            if drivers[0].getMTerm().getName() == "GCLK":
                follow = cell.findITerm("CLK")
            elif CLOCK_STAGES.match(cell.getMaster().getName()):
                inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
                follow = inputs[0] if len(inputs) == 1 else None
            else:
                break
            net = follow.getNet() if follow is not None else None
        for key in seen:
            traced[key] = port
        return port

    flop_domain = {}
    untraced = []
    for row, inst in enumerate(insts):
        if not is_flop(inst.getMaster()):
            continue
        clock = inst.findITerm("CLK")
        port = clock_port(clock.getNet()) if clock is not None else None
        if port is not None:
            flop_domain[row] = port
        elif not is_spare[row]:
            untraced.append(names[row])
    if untraced:
        fail_now(f"{len(untraced)} flops have a clock pin that leads to no clock port, first {untraced[0]}")
    domains_found = sorted(set(flop_domain.values()))
    if not domains_found:
        fail_now("no flop is clocked from a port")

    # logic of each domain: gates reached from its flops through gates only
    gate = np.array([not is_flop(inst.getMaster()) for inst in insts])
    fanout = [[] for _ in insts]
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers, sinks = [], []
        for iterm in net.getITerms():
            row = index_of.get(iterm.getInst().getId())
            if row is None:
                continue
            if iterm.isOutputSignal():
                drivers.append(row)
            elif iterm.isInputSignal() and gate[row]:
                sinks.append(row)
        for row in drivers:
            fanout[row] += sinks
    logic = {}
    for domain in domains_found:
        reached = np.zeros(len(insts), bool)
        queue = [row for row, port in flop_domain.items() if port == domain]
        reached[queue] = True
        while queue:
            following = []
            for row in queue:
                for sink in fanout[row]:
                    if not reached[sink]:
                        reached[sink] = True
                        following.append(sink)
            queue = following
        logic[domain] = reached & ~is_spare

    # cluster checks
    mix_keys = [(short, k) for short, _, count in mix for k in range(count)]
    spare_inputs = 0
    for _, master_name, count in mix:
        master = db.findMaster(master_name)
        if master is None:
            fail_now(f"the database has no master {master_name}")
        spare_inputs += count * sum(term.getIoType() == "INPUT" and term.getSigType() in ("SIGNAL", "CLOCK")
                                    for term in master.getMTerms())
    holds = -(-spare_inputs // hold_fanout)
    used = set()
    complete = {}
    centre = {}
    cell_rows = []
    for key in sorted(clusters):
        domain, index = key
        name = cluster_name(domain, index)
        cells = clusters[key]
        faults = []
        if domain not in domains_found:
            faults.append(f"domain {domain} clocks no flop")
        absent = [f"{short}_{k}" for short, k in mix_keys if (short, k) not in cells]
        absent += [f"hold_{k}" for k in range(holds) if ("hold", k) not in cells]
        if absent:
            faults.append("no " + ", ".join(absent))
        extra = [f"{short}_{k}" for short, k in cells if (short, k) not in mix_keys
                 and not (short == "hold" and k < holds)]
        if extra:
            faults.append("cells not in the mix: " + ", ".join(sorted(extra)))
        rows = sorted(cells.values())
        points = xy[rows]
        low, high = points.min(0), points.max(0)
        centre[key] = (low + high) / 2
        # The median stands for the cluster in the moved check, because one
        # moved cell drags the box's centre half its way along.
        middle = np.median(points, 0)
        loose = []
        hold_nets = {}
        for k in range(holds):
            net = block.findNet(f"{name}_hold_{k}_lo")
            if net is None:
                faults.append(f"no holding net {name}_hold_{k}_lo")
            else:
                hold_nets[net.getId()] = net
        for (short, k), row in sorted(cells.items()):
            inst = insts[row]
            cell = names[row]
            planned = HOLD_MASTER if short == "hold" else master_of.get(short)
            if planned and masters[row] != planned:
                faults.append(f"{cell} is {masters[row]}, not {planned}")
            moved = abs(xy[row, 0] - middle[0]) + abs(xy[row, 1] - middle[1])
            if moved > MOVE_LIMIT:
                faults.append(f"{cell} lies {moved:.1f} um from its cluster, more than {MOVE_LIMIT:.0f}")
            connected = []
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if short == "hold" and iterm.isOutputSignal():
                    if net is None or net.getName() != f"{name}_hold_{k}_lo":
                        connected.append(f"{pin} on {net.getName() if net else 'nothing'}")
                elif iterm.isOutputSignal():
                    if net is not None:
                        connected.append(f"{pin} on {net.getName()}")
                elif net is None or net.getId() not in hold_nets:
                    connected.append(f"{pin} on {net.getName() if net else 'nothing'}")
            state = "spare"
            if cell in used_names:
                state = "used"
                used.add(cell)
            else:
                if connected:
                    faults.append(f"{cell} connected: " + ", ".join(connected))
                if short != "dff" and not inst.isDoNotTouch():
                    loose.append(f"{short}_{k}")
            cell_rows.append((cell, masters[row], domain, name, xy[row, 0], xy[row, 1], state,
                              ", ".join(connected) if connected else "-"))
        for net in hold_nets.values():
            tie = net.getName()[:-3]
            loads = 0
            foreign = []
            for iterm in net.getITerms():
                owner = iterm.getInst().getName()
                if iterm.isOutputSignal():
                    if owner != tie:
                        foreign.append(f"{owner}/{iterm.getMTerm().getName()}")
                    continue
                loads += 1
                if not owner.startswith(name + "_"):
                    foreign.append(f"{owner}/{iterm.getMTerm().getName()}")
            foreign += [bterm.getName() for bterm in net.getBTerms()]
            if foreign and tie not in used_names:
                faults.append(f"holding net {net.getName()} reaches " + ", ".join(foreign[:5]))
            if loads > hold_fanout:
                faults.append(f"holding net {net.getName()} has {loads} loads, more than {hold_fanout}")
            if not net.isDoNotTouch():
                loose.append(net.getName()[len(name) + 1:])
        if loose:
            faults.append(f"not dont_touch ({len(loose)} of its cells and holding nets): {', '.join(loose)}")
        complete[key] = faults
        for fault in faults:
            problem(f"cluster {name}: {fault}")

    # missing clusters: gaps in a domain's numbers, clusters of the plan
    present = defaultdict(set)
    for domain, index in clusters:
        present[domain].add(index)
    absent = set()
    for domain, indices in present.items():
        for index in range(max(indices) + 1):
            if index not in indices:
                absent.add((domain, index))
                problem(f"cluster {cluster_name(domain, index)} missing: {domain} has clusters up to "
                        f"{max(indices):02d} but not this one")
    plan_offset = {}
    if plan is not None:
        for key, (x, y) in sorted(plan.items()):
            if key not in clusters:
                if key not in absent:
                    problem(f"cluster {cluster_name(*key)} missing: planned at ({x:.2f}, {y:.2f}) um")
                absent.add(key)
            else:
                plan_offset[key] = abs(centre[key][0] - x) + abs(centre[key][1] - y)
                if plan_offset[key] > MOVE_LIMIT:
                    problem(f"cluster {cluster_name(*key)} lies {plan_offset[key]:.1f} um from its place in the plan, "
                            f"more than {MOVE_LIMIT:.0f}")
        for key in sorted(set(clusters) - set(plan)):
            problem(f"cluster {cluster_name(*key)} is not in the plan {args.plan}")

    def beyond(distance):
        return f"{plural(int((distance > args.limit).sum()), 'cell')} beyond"

    # cells that the reach is judged on
    # Spares serve logic: flops and gates. Buffers, delay cells and tie
    # cells are left out, since the repairs after placement string
    # repeaters through channels that hold no logic (run r26: buffers 490 um
    # from any cluster between the FIFO pillars). Their reach is reported.
    clock_cell = np.zeros(len(insts), bool)
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            for iterm in net.getITerms():
                row = index_of.get(iterm.getInst().getId())
                if row is not None and iterm.isOutputSignal():
                    clock_cell[row] = True
    plain = np.array([not BUFFER_NAMES.match(master) and not TIE_NAMES.match(master) for master in masters])
    judged = plain & ~clock_cell & ~is_spare
    design_rows = np.nonzero(judged)[0]
    other_rows = np.nonzero(~judged & ~is_spare)[0]

    # reach of each spare type from every logic cell
    type_reach = []
    for short, master, _ in mix:
        rows = [row for key in clusters for (kind, k), row in clusters[key].items()
                if kind == short and masters[row] == master]
        free = [row for row in rows if names[row] not in used]
        if not rows:
            problem(f"no spare {master} at all")
            type_reach.append((master, None, "-", "-", None))
            continue
        distance, which = nearest(xy[design_rows], xy[rows])
        worst = int(distance.argmax())
        free_distance = None
        if free and len(free) < len(rows):
            free_distance = float(nearest(xy[design_rows], xy[free])[0].max())
        elif free:
            free_distance = float(distance.max())
        type_reach.append((master, float(distance[worst]), names[design_rows[worst]],
                           names[rows[which[worst]]], free_distance))
        if distance[worst] > args.limit:
            problem(f"{names[design_rows[worst]]} lies {distance[worst]:.1f} um from the nearest spare {master}, "
                    f"more than {args.limit:.0f} ({beyond(distance)})")

    # reach of each domain's clusters from its logic
    domain_reach = []
    for domain in domains_found:
        rows = np.nonzero(logic[domain] & judged)[0]
        keys = [key for key in sorted(clusters) if key[0] == domain]
        if not len(rows):
            domain_reach.append((domain, 0, len(keys), None, "-", "-"))
            continue
        if not keys:
            problem(f"no cluster of {domain}, whose logic has {len(rows)} cells")
            domain_reach.append((domain, len(rows), 0, None, "-", "-"))
            continue
        distance, which = nearest(xy[rows], np.array([centre[key] for key in keys]))
        worst = int(distance.argmax())
        domain_reach.append((domain, len(rows), len(keys), float(distance[worst]), names[rows[worst]],
                             cluster_name(*keys[which[worst]])))
        if distance[worst] > args.limit:
            problem(f"{names[rows[worst]]} of {domain} lies {distance[worst]:.1f} um from the nearest {domain} "
                    f"cluster {cluster_name(*keys[which[worst]])}, more than {args.limit:.0f} ({beyond(distance)})")
    keys = sorted(clusters)
    centres = np.array([centre[key] for key in keys])
    distance, which = nearest(xy[design_rows], centres)
    worst = int(distance.argmax())
    domain_reach.append(("any", len(design_rows), len(keys), float(distance[worst]), names[design_rows[worst]],
                         cluster_name(*keys[which[worst]])))
    if distance[worst] > args.limit:
        problem(f"{names[design_rows[worst]]} lies {distance[worst]:.1f} um from the nearest cluster "
                f"{cluster_name(*keys[which[worst]])}, more than {args.limit:.0f} ({beyond(distance)})")
    for domain in sorted(present):
        if domain not in domains_found:
            problem(f"clusters of {domain}, which clocks no flop")

    # clusters within reach of each logic cell, and the reach of the others
    within = np.zeros(len(design_rows), int)
    for cx, cy in centres:
        within += (np.abs(xy[design_rows, 0] - cx) + np.abs(xy[design_rows, 1] - cy)) <= args.limit
    fewest = int(within.min())
    fewest_cell = names[design_rows[int(within.argmin())]]
    other_reach = None
    if len(other_rows):
        other_distance, other_which = nearest(xy[other_rows], centres)
        other_worst = int(other_distance.argmax())
        other_reach = (float(other_distance[other_worst]), names[other_rows[other_worst]],
                       int((other_distance > args.limit).sum()), len(other_rows))

    # share of the standard cells
    spare_count = int(is_spare.sum())
    share_all = 100.0 * spare_count / len(insts)
    share_logic = 100.0 * int((plain & is_spare).sum()) / int(plain.sum())

    # tables
    verdict = "FAIL" if problems else "PASS"
    os.makedirs(args.out, exist_ok=True)
    by_master = Counter()
    by_domain = Counter()
    by_both = Counter()
    for key, cells in clusters.items():
        for (short, _), row in cells.items():
            kind = f"{masters[row]} (holding)" if short == "hold" else masters[row]
            by_master[kind] += 1
            by_domain[key[0]] += 1
            by_both[(kind, key[0])] += 1
    cluster_domains = sorted(present)
    figures = [("figure", "item", "value", "limit", "where", "verdict")]
    figures.append(("database", "sha1", database_sha1, "-", os.path.basename(args.database), "-"))
    figures.append(("mix", "cells", str(len(mix_keys)), "-",
                    ", ".join(f"{count} {master} ({short})" for short, master, count in mix), "-"))
    figures.append(("mix", "holding", str(holds), "-", f"{HOLD_MASTER}, at most {hold_fanout} loads each", "-"))
    figures.append(("plan", "clusters", str(len(plan)) if plan else "-", "-",
                    os.path.basename(args.plan) if args.plan else "not given", "-"))
    for master in sorted(by_master):
        figures.append(("cells", master, str(by_master[master]), "-",
                        " ".join(f"{domain}={by_both[(master, domain)]}" for domain in cluster_domains), "-"))
    for domain in cluster_domains:
        keys = [key for key in clusters if key[0] == domain]
        good = sum(not complete[key] for key in keys)
        figures.append(("domain", domain, str(by_domain[domain]), "-",
                        f"{plural(len(keys), 'cluster')}, {good} complete", "PASS" if good == len(keys) else "FAIL"))
    for key in sorted(clusters):
        state = "complete" if not complete[key] else "incomplete"
        offset = f", {plan_offset[key]:.1f} um from the plan" if key in plan_offset else ""
        figures.append(("cluster", cluster_name(*key), state, "-",
                        f"({centre[key][0]:.2f}, {centre[key][1]:.2f}) um{offset}",
                        "FAIL" if complete[key] else "PASS"))
    for key in sorted(absent):
        figures.append(("cluster", cluster_name(*key), "missing", "-", "-", "FAIL"))
    for master, distance, cell, spare, free_distance in type_reach:
        free_text = "" if free_distance is None or free_distance == distance else \
            f", {free_distance:.1f} um to an unused one"
        figures.append(("type_reach", master, "-" if distance is None else f"{distance:.1f}", f"{args.limit:.0f}",
                        f"{cell} to {spare}{free_text}",
                        "FAIL" if distance is None or distance > args.limit else "PASS"))
    for domain, count, clusters_of, distance, cell, cluster in domain_reach:
        figures.append(("domain_reach", domain, "-" if distance is None else f"{distance:.1f}", f"{args.limit:.0f}",
                        f"{cell} to {cluster} ({plural(count, 'cell')}, {plural(clusters_of, 'cluster')})",
                        "FAIL" if count and (distance is None or distance > args.limit) else "PASS"))
    figures.append(("clusters_within_reach", "fewest", str(fewest), "-",
                    f"{fewest_cell}; median {int(np.median(within))} over {len(design_rows)} logic cells", "-"))
    if other_reach:
        figures.append(("other_reach", "buffers, delay, tie and clock cells", f"{other_reach[0]:.1f}", "-",
                        f"{other_reach[1]}; {other_reach[2]} of {other_reach[3]} beyond {args.limit:.0f} um, not judged",
                        "-"))
    figures.append(("share", "all", f"{share_all:.2f}", "-",
                    f"{spare_count} spare and holding cells of {len(insts)} standard cells", "-"))
    figures.append(("share", "logic", f"{share_logic:.2f}", "-",
                    f"{int((plain & is_spare).sum())} of {int(plain.sum())}, buffers and tie cells aside", "-"))
    for name in sorted(used):
        figures.append(("used", name, "-", "-", next(row[7] for row in cell_rows if row[0] == name), "-"))
    figures.append(("verdict", "spares", verdict, "-", f"{len(problems)} problems", verdict))
    with open(os.path.join(args.out, "spare_figures.tsv"), "w") as handle:
        for row in figures:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(args.out, "spare_cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\tdomain\tcluster\tx_um\ty_um\tstate\tconnections\n")
        for cell, master, domain, cluster, x, y, state, connections in cell_rows:
            handle.write(f"{cell}\t{master}\t{domain}\t{cluster}\t{x:.3f}\t{y:.3f}\t{state}\t{connections}\n")

    # summary
    def table(header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
        return lines + [rule, ""]

    title = "Spare cells of rosarno_drx"
    lines = [title, "=" * len(title), "",
             f"Database ``{os.path.basename(args.database)}`` (sha1 {database_sha1}), "
             f"{len(mix_keys)} cells and {holds} holding tie cells a cluster, "
             f"plan {'``' + os.path.basename(args.plan) + '``' if args.plan else 'not given'}, "
             f"limit {args.limit:.0f} um (Manhattan), cells at most {MOVE_LIMIT:.0f} um from "
             f"their cluster's median. Verdict: **{verdict}**"
             f"{'' if not problems else f', {len(problems)} problems'}.", ""]
    lines += ["Cells by master and domain", "-" * 26, ""]
    lines += table(["master"] + cluster_domains + ["total"],
                   [[master] + [by_both[(master, domain)] for domain in cluster_domains] + [by_master[master]]
                    for master in sorted(by_master)]
                   + [["total"] + [by_domain[domain] for domain in cluster_domains] + [spare_count]])
    def ours(key, domain):
        return domain in ("any", key[0])

    def literal(name):
        return name if name == "-" else f"``{name}``"

    lines += ["Clusters", "-" * 8, ""]
    lines += table(["domain", "clusters", "complete", "missing", "cells", "farthest cell", "its cluster", "um"],
                   [[domain, count, count - sum(bool(complete[key]) for key in clusters if ours(key, domain)),
                     sum(ours(key, domain) for key in absent), cells, literal(cell), literal(cluster),
                     "-" if distance is None else f"{distance:.1f}"]
                    for domain, cells, count, distance, cell, cluster in domain_reach]
                   + [[domain, len(present[domain]), "-", sum(key[0] == domain for key in absent), 0, "-", "-", "-"]
                      for domain in cluster_domains if domain not in domains_found])
    lines += ["Reach of each spare type", "-" * 24, ""]
    lines += table(["master", "um", "farthest cell", "nearest spare"],
                   [[master, "-" if distance is None else f"{distance:.1f}", literal(cell), literal(spare)]
                    for master, distance, cell, spare, _ in type_reach])
    lines += ["Reach of the other cells", "-" * 24, "",
              f"Reach is judged on the {len(design_rows)} logic cells (spares, buffers, delay cells, tie cells "
              f"and clock tree cells aside). Every one has at least {fewest} clusters within {args.limit:.0f} um "
              f"({literal(fewest_cell)} has fewest), the median cell {int(np.median(within))}."
              + ("" if not other_reach else
                 f" Of the {other_reach[3]} other cells, {other_reach[2]} lie beyond {args.limit:.0f} um of any "
                 f"cluster, the farthest {literal(other_reach[1])} at {other_reach[0]:.1f} um; they are not judged."),
              ""]
    lines += ["Share", "-" * 5, "",
              f"Spare and holding cells are {share_all:.2f} % of the {len(insts)} standard cells (fill, "
              f"decap, antenna and tap cells aside, {physical} of them); spare logic is {share_logic:.2f} % "
              f"of the logic cells, buffers and tie cells aside.", ""]
    if used:
        lines += ["Used by a metal-only change", "-" * 27, ""]
        lines += ["::", ""] + [f"  {row[0]}: {row[7]}" for row in cell_rows if row[0] in used] + [""]
    if problems:
        lines += ["Problems", "-" * 8, ""]
        lines += ["::", ""] + [f"  {text}" for text in problems[:50]]
        if len(problems) > 50:
            lines.append(f"  and {len(problems) - 50} more")
        lines.append("")
    with open(os.path.join(args.out, "spare_report.rst"), "w") as handle:
        handle.write("\n".join(lines))

    print("\n".join(lines))
    elapsed = time.time() - start
    if problems:
        for text in problems:
            print(f"SPARES FAIL: {text}")
        sys.exit(1)
    print(f"SPARES PASS: {len(clusters)} clusters, {spare_count} cells, {len(used)} used, every logic cell within "
          f"{args.limit:.0f} um ({elapsed:.0f} s)")


main()
