r21: release 1.2, every level from the sources
==============================================

Run r21 is the release run of release 1.2 as ``make release`` now builds
it: one command, ``make release RUN=r21``, in a clean clone of commit
9225ea5 with an empty build folder, at the flow's pinned twelve threads. It
built the base flow and its timing ECO stage, release 1.2's patched copy and
its synthesis, and the layout ECO, and then signed off both configurations
with a recorded run, the release bars, the own checks and the hand-off
views. Both configurations read SIGNOFF PASS with the release bars, and
every own check passed on both final netlists.

.. image:: r21_final.png

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit 9225ea5, run r21, release 1
    10:46:25 base flow
    12:09:30 base flow and timing ECO stage: exit 0
    12:09:30 sync synthesis: exit 0
    12:09:30 sync layout ECO
    12:59:46 sync layout ECO: exit 0
    12:59:46 sync sign-off
    14:02:33 done
    rosarno_drx: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx PASS, 6 passed, 0 failed
    rosarno_drx_sync: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_sync PASS, 6 passed, 0 failed

Times
-----

The whole run took 3 hours 16 minutes. The base flow took 47 minutes and the
ECO stage 36, while the patched copy's synthesis ran beside them for a
minute. The base's sign-off then ran on four lanes beside the layout ECO
(50 minutes at twelve threads): its recorded run took 55 minutes, its
release run 27, beside the own checks (13 minutes) and the hand-off (6). The
ECO's recorded run waited four minutes for the base's to release
``runs/signoff.csv`` and took 42, and its release run 16, beside its own
checks (11 minutes) and hand-off (5). Trials of the release 1.3 clock plan
and its base run r22 ran on the same machine at the same time.

Reproduction of r19 and r20
---------------------------

Both databases are those of the earlier release runs to the byte, so the
verdicts and figures reproduce those runs.

=========================================== ============= =============
database (``6_final.odb``)                  r19 or r20    r21
=========================================== ============= =============
base flow                                   be56d6004d0f  be56d6004d0f
timing ECO stage, release 1.1               2e935caebc59  2e935caebc59
sync polarity ECO, release 1.2              56047697ea03  56047697ea03
=========================================== ============= =============

============================== ============ ============ ============ ============
figure                         r19 (1.1)    r21 (1.1)    r20 (1.2)    r21 (1.2)
============================== ============ ============ ============ ============
setup slack, slow, ns          +0.077853    +0.077853    +0.11344     +0.11344
hold slack, fast, ns           +0.02369     +0.02369     +0.035       +0.035
power at the workload, mW      52.589       52.589       52.608       52.608
clock group, mW                23.219       23.219       23.224       23.224
cell area, um2                 740,919      740,919      742,536      742,536
cells added, moved             n/a          n/a          57, 0        57, 0
============================== ============ ============ ============ ============

Unlike run r20, this run built the base and its ECO stage from the sources
instead of taking them from an earlier build, and its release run for
release 1.2 compared its figures with the committed record of run r20
instead of its own (``record 21 of 21 items passed`` in both configurations).

Sign-off
--------

Release 1.1's configuration, recorded run and release run::

    PASS  drc          3 of 3 items passed, 3090 s
    PASS  mutants      2 of 2 items passed, 3295 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2's configuration, release run::

    PASS  frozen       4 of 4 items passed, 238 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

Each configuration ran its own checks on its final netlist and layout:
floorplan targets, the layout checks (clock insertion and skew, clock nets
across the pillars, TopMetal2 spacing, feed points, each also on a doctored
input: 21 of 21), and the netlist simulations::

    stop-restart: PASS, 64 of 64 cases pass; the forced-reset run and the cut-reset netlist fail as they must
    four-state: PASS, no unknown control output after reset; the netlist with an open reset pin fails as it must
    scan shift: PASS, 8 of 8 chains shift; the broken chain fails as it must

The ECO's scan shift compared its chains with the lengths that the ECO's own
log gives (603 to 608). The tables are tests/NAME/results.rst for release 1.1
and eco/results/NAME/results.rst for release 1.2, both from this run.

Hand-off
--------

The hand-off views of both releases were written from the clean work tree
of 9225ea5, with the recorded runs' extraction, and all 14 read-back checks
passed for each (``runs/r21_handoff_manifest.tsv`` for release 1.1,
``runs/r21_sync_handoff_manifest.tsv`` for release 1.2, database sha1
56047697ea03, every row "clean"). This writes release 1.2's views for the
first time. Each corner's Liberty view is written in a session of its own,
as before.

Later commits
-------------

The commits after 9225ea5 add release 1.3's clock plan behind
``DRX_CLOCK_PLAN=1.3``, a clock power table among the own checks, and
per-configuration rows in ``make results`` and the integration figures. The
default build still makes release 1.2's trees: the clock tree step at commit
981095c, run from run r19's placed database at twelve threads, wrote a
database with r19's checksum (``4_1_cts`` 5dfc0c135697). The whole release
was not run again at that commit.

What was not checked
--------------------

The run repeats the databases of runs r19 and r20 at the same thread count
on a machine of the same kind, and no other thread count or machine was
tried. The layout ECO's reroute and the ECO stage's margins are as run
record r18 and r20 describe them, and what they do not cover stands there.
