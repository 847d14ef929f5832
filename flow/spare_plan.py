"""Spare cell plan of rosarno_drx: where the clusters go.

Called by flow/spares.tcl after global placement, with

    python3 flow/spare_plan.py CELLS MACROS CORE DISTANCE OUT

CELLS is a table of the placed standard cells (name, x, y, area in um and
um2, and the clock domains of the cell's logic, comma-separated, or '-'),
MACROS one of the macro boxes with their halo (x0 y0 x1 y1 in um), CORE the
core box, DISTANCE the reach of a cluster in um (Manhattan). OUT gets one
line per cluster: domain, index, x and y of its centre in um.

The clusters of each domain are chosen by a greedy cover: candidate centres
lie on a 20 um grid in the free part of the core (off the macros and their
halos, and where global placement left the local density lowest among the
candidates that cover the same cells), and each step takes the candidate
that brings the most uncovered 10 um bins of the domain's cells within
DISTANCE less a 40 um allowance for the cluster's own spread, its
legalization and the cells' moves after global placement. A last pass covers every standard cell, whatever its domain,
with a cluster of the domain that has most cells near it (or, with none,
that of the nearest cell with a domain).
"""
import sys

import numpy as np

# um: cluster spread (about 15 um), legalization, and the moves of cells
# after global placement (run r35: a flop 259 um from the nearest buf_4 of a
# cover at 225 um)
ALLOWANCE = 40.0
GRID = 20.0  # um: candidate centres
BIN = 10.0  # um: cells are binned for the cover
DENSITY_WINDOW = 40.0  # um: square over which the free space is judged


def read_cells(path):
    names, xy, area, domains = [], [], [], []
    with open(path) as handle:
        for line in handle:
            name, x, y, a, dom = line.rstrip("\n").split("\t")
            names.append(name)
            xy.append((float(x), float(y)))
            area.append(float(a))
            domains.append([] if dom == "-" else dom.split(","))
    return names, np.array(xy), np.array(area), domains


def main():
    cells_path, macros_path, core_text, distance_text, out_path = sys.argv[1:6]
    core = [float(v) for v in core_text.split()]
    distance = float(distance_text)
    reach = distance - ALLOWANCE
    _, xy, area, domains = read_cells(cells_path)
    macros = []
    with open(macros_path) as handle:
        for line in handle:
            if line.strip():
                macros.append([float(v) for v in line.split()])

    # candidate centres: grid points in the core, off the macros, their halos
    # and the placement blockages, at least 10 um inside the core's edge
    xs = np.arange(core[0] + 10.0, core[2] - 10.0 + 1e-6, GRID)
    ys = np.arange(core[1] + 10.0, core[3] - 10.0 + 1e-6, GRID)
    cand = np.array([(x, y) for x in xs for y in ys])
    free = np.ones(len(cand), bool)
    for x0, y0, x1, y1 in macros:
        inside = (cand[:, 0] > x0) & (cand[:, 0] < x1) & (cand[:, 1] > y0) & (cand[:, 1] < y1)
        free &= ~inside
    cand = cand[free]

    # local density of standard cells around each candidate (global placement)
    half = DENSITY_WINDOW / 2
    density = np.zeros(len(cand))
    order = np.argsort(xy[:, 0])
    sx = xy[order, 0]
    for k, (cx, cy) in enumerate(cand):
        lo, hi = np.searchsorted(sx, [cx - half, cx + half])
        sel = order[lo:hi]
        sel = sel[np.abs(xy[sel, 1] - cy) <= half]
        density[k] = area[sel].sum() / (DENSITY_WINDOW * DENSITY_WINDOW)
    # Among candidates that cover as much, the freer wins: the gain is
    # scaled by a factor just below 1 that falls with the density.
    tiebreak = 1.0 - 0.05 * np.clip(density, 0.0, 1.0)

    def cover(points, taken):
        """greedy cover of the points' bins; taken are centres that already count"""
        bins = np.unique(np.round(points / BIN) * BIN, axis=0)
        if not len(bins):
            return []
        within = (np.abs(bins[None, :, 0] - cand[:, None, 0]) +
                  np.abs(bins[None, :, 1] - cand[:, None, 1])) <= reach
        open_ = np.ones(len(bins), bool)
        for cx, cy in taken:
            open_ &= (np.abs(bins[:, 0] - cx) + np.abs(bins[:, 1] - cy)) > reach
        chosen = []
        while open_.any():
            gain = within[:, open_].sum(1)
            if gain.max() == 0:
                raise SystemExit("spare_plan: %d bins out of every candidate's reach, first at %s"
                                 % (open_.sum(), ", ".join("(%.0f, %.0f)" % tuple(b) for b in bins[open_][:5])))
            best = int(np.argmax(gain * tiebreak))
            chosen.append(best)
            open_ &= ~within[best]
        return chosen

    names = sorted({d for doms in domains for d in doms})
    clusters = []
    for dom in names:
        points = xy[[dom in doms for doms in domains]]
        for k in cover(points, []):
            clusters.append((dom, cand[k][0], cand[k][1]))

    # every standard cell within reach of some cluster
    extra = cover(xy, [(x, y) for _, x, y in clusters])
    for k in extra:
        cx, cy = cand[k]
        # the domain with most cells within reach, or that of the nearest
        # cell with a domain
        dist = np.abs(xy[:, 0] - cx) + np.abs(xy[:, 1] - cy)
        near = np.nonzero(dist <= reach)[0]
        counts = {d: sum(1 for i in near if d in domains[i]) for d in names}
        dom = max(names, key=lambda d: counts[d])
        if counts[dom] == 0:
            ranked = [i for i in np.argsort(dist) if domains[i]]
            dom = sorted(domains[ranked[0]])[0]
        clusters.append((dom, cx, cy))

    index = {}
    with open(out_path, "w") as handle:
        for dom, cx, cy in clusters:
            index[dom] = index.get(dom, -1) + 1
            handle.write("%s\t%d\t%.2f\t%.2f\n" % (dom, index[dom], cx, cy))
    print("spare_plan: reach %.0f um (%.0f less %.0f), %d clusters: %s, %d added for cells of no domain"
          % (reach, distance, ALLOWANCE, len(clusters),
             ", ".join("%s %d" % (d, index.get(d, -1) + 1) for d in names), len(extra)))


if __name__ == "__main__":
    main()
