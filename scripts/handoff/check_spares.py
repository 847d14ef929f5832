"""Read-back check of the hand-off's spare tables against the hand-off database.

    openroad -python -exit scripts/handoff/check_spares.py VIEWS DATABASE OWN_TABLES
"""
import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import finish, some, verdict  # noqa: E402

FILES = ("spare_figures.tsv", "spare_cells.tsv", "spare_report.rst")
FIGURE_HEADER = ["figure", "item", "value", "limit", "where", "verdict"]
CELL_HEADER = ["cell", "master", "domain", "cluster", "x_um", "y_um", "state", "connections"]

views, database, own = sys.argv[1:4]
folder = os.path.join(views, "spares")

# copies of the own checks' tables
texts = {}
for name in FILES:
    try:
        with open(os.path.join(folder, name)) as view, open(os.path.join(own, name)) as source:
            texts[name] = view.read()
            equal = texts[name] == source.read()
    except OSError as error:
        verdict(False, "copy", str(error))
        finish("spare check")
    verdict(equal, "copy", f"spares/{name} {'equals' if equal else 'differs from'} {os.path.join(own, name)}")

# figures
rows = [line.split("\t") for line in texts["spare_figures.tsv"].splitlines()]
bad = [f"line {number}" for number, row in enumerate(rows, 1) if len(row) != len(FIGURE_HEADER)]
verdict(rows[:1] == [FIGURE_HEADER] and not bad and len(rows) > 2, "figures_table",
        f"spare_figures.tsv: {len(rows) - 1} rows of {len(FIGURE_HEADER)} fields" + some(bad))
if bad or rows[:1] != [FIGURE_HEADER]:
    finish("spare check")
digest = hashlib.sha1()
with open(database, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
database_sha1 = digest.hexdigest()[:12]
recorded = [row[2] for row in rows if row[:2] == ["database", "sha1"]]
verdict(recorded == [database_sha1], "figures_source",
        f"tables of database sha1 {', '.join(recorded) or 'none'}, hand-off database {database_sha1}")
verdicts = [row[2] for row in rows if row[0] == "verdict"]
failing = [f"{row[0]} {row[1]}" for row in rows[1:] if row[5] == "FAIL"]
verdict(verdicts == ["PASS"] and not failing, "figures_verdict",
        f"verdict {', '.join(verdicts) or 'none'}" + some(failing))
summary = texts["spare_report.rst"]
verdict(f"(sha1 {database_sha1})" in summary and "Verdict: **PASS**" in summary, "summary",
        f"spare_report.rst names database sha1 {database_sha1} and the verdict PASS")

# every spare cell of the database, where the table puts it
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
cells = {}
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        box = inst.getBBox()
        cells[inst.getName()] = (inst.getMaster().getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                                 (box.yMin() + box.yMax()) / 2 / dbu)
lines = [line.split("\t") for line in texts["spare_cells.tsv"].splitlines()]
listed = set()
wrong = []
for number, row in enumerate(lines[1:], 2):
    try:
        cell, master, _, _, x, y, state, _ = row
        x, y = float(x), float(y)
    except ValueError:
        wrong.append(f"line {number} unreadable")
        continue
    listed.add(cell)
    found = cells.get(cell)
    if found is None:
        wrong.append(f"{cell} not in the database")
    elif found[0] != master or abs(found[1] - x) > 0.0006 or abs(found[2] - y) > 0.0006:
        wrong.append(f"{cell} is {found[0]} at ({found[1]:.3f}, {found[2]:.3f}), listed {master} at ({x:.3f}, {y:.3f})")
    if state not in ("spare", "used"):
        wrong.append(f"{cell} has state {state}")
wrong += [f"{cell} not listed" for cell in sorted(set(cells) - listed)]
verdict(lines[:1] == [CELL_HEADER] and len(cells) > 0 and not wrong, "cells",
        f"spare_cells.tsv lists the database's {len(cells)} spare and holding cells by master and place" + some(wrong))
finish("spare check")
