r25: release run of release 1.3
================================

Run r25 is ``make release RUN=r25`` in a clean clone of commit 381dcfd with
an empty build folder, at the flow's pinned twelve threads, on a machine of
the same kind as run r24 (15 cores, 47 GB; no build folder of an earlier run
was on it, so every level was built from the sources). Commit 381dcfd has
the sources of run r24's commit d937ee9; the commits between them change
only run r24's record and the README. Its sign-off compares with run r24's
record rows in runs/signoff.csv.

- Release 1.3's base configuration (``rosarno_drx``) read SIGNOFF PASS in
  its recorded run and in its release run with the release bars (record 21
  of 21 against run r24's rows), and every own check passed.
- Release 1.3 (``rosarno_drx_sync``) read SIGNOFF PASS in its recorded run
  and in its release run with the release bars (goals 8 of 8, record 21 of
  21 against run r24's rows): 43.398 mW at the workload against release
  1.1's 52.589, setup +0.27197 ns, hold +0.13629 ns. Every own check passed.

So release 1.3 is signed off by this run, at commit 381dcfd.

An earlier start of this run, in a clone of the same commit on the same
day at 03:59 UTC, was stopped with the machine after its base flow (which
had written the same base database, f6abf8ed0def) and before its sign-off;
it gave no result, and this run started again from an empty build folder.

.. image:: r25_final.png

The picture is release 1.3's final layout (the sync polarity ECO's GDS,
``klayout -zz -r scripts/layout_picture.py``); it is byte-equal to run
r24's picture.

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit 381dcfd, run r25, release 1
    05:41:07 base flow
    07:22:30 base flow and timing ECO stage: exit 0
    07:22:30 sync synthesis: exit 0
    07:22:30 sync layout ECO
    07:58:26 sync layout ECO: exit 0
    07:58:26 sync sign-off
    09:20:51 done
    rosarno_drx: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx PASS, 7 passed, 0 failed
    rosarno_drx_sync: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_sync PASS, 7 passed, 0 failed

The whole run took 3 hours 40 minutes (05:41 to 09:20 UTC, with the
hand-off views inside), against run r24's 3 hours 56 minutes on a machine of
the same kind. The base flow and the ECO stage took 1 hour 41 minutes, the
sync layout ECO 36 minutes. The base's sign-off took 79 minutes (07:22 to
08:41; its recorded run 3,276 s), the sync configuration's 82 minutes (07:58
to 09:20; its recorded run 3,863 s, which counts any wait for the base's
recorded run to release runs/signoff.csv; this run's logs do not split
that). Nothing else ran on the machine but the layout picture (about a
minute, at 08:11).

Databases
---------

=========================================== ============= =============
database (``6_final.odb``, sha1)            r24           r25
=========================================== ============= =============
base flow                                   f6abf8ed0def  f6abf8ed0def
timing ECO stage, release 1.3's base        64c1685b00b5  64c1685b00b5
sync polarity ECO, release 1.3              a0cce345bded  a0cce345bded
=========================================== ============= =============

All three databases repeat run r24's to the byte, at the same thread count
on a replaced machine of the same kind; the sync polarity ECO's GDS has sha1
2562e5634979. The sync polarity ECO's log picked the same five edge-buffer
drivers as run r24 (runs/r24.rst, The sync polarity ECO's edge buffers).

Sign-off
--------

Base configuration, recorded run and release run (record against run
r24's rows)::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3, recorded run and release run::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 31 passed; not applicable: rebuilt, levels, faults

The figures of both recorded runs equal run r24's rows, so
``make results`` left runs/signoff.csv as it was. Release 1.3's figures::

    power_mw=43.398 setup_slack_ns=0.27197 hold_slack_ns=0.13629
    cell_area_um2=7.1791e+05 wire_length_um=4.0675e+06 synth_cells=43983
    timed_endpoints=30078 exceptions=31 excepted_endpoints=12564

Both mutant draws left the survivors of earlier runs in both
configurations: survivor 12 of the general draw (``u_act_rx.gray_q[2]``)
and 93, 94, 100 and 106 of the control draw (the RS decoder's
``out_valid`` and ``out_last`` without reset; a tracker slot's count;
pixel engine A's fetch read enable). Sign-off's notes also say that its
DRC takes the kit's SRAMs as black boxes and did not check density, and,
in the base configuration's release run, that 1 of 16,870 equivalence
compare points rests on 20,000 random cycles
(``u_rsdec.u_root_count.count_q[0]``), not a full proof.

Own checks
----------

Each configuration ran its own checks on its final netlist and layout:
clock power table, floorplan targets (scan chains of 603 to 604 flops in
the base and 603 to 608 in release 1.3, four lockup latches, the bypassed
lockup caught; 0 failed), the layout checks
(21 of 21 in each; clock tree at slow and fast), and the netlist
simulations::

    stop-restart: PASS, 64 of 64 cases pass; the forced-reset run and the cut-reset netlist fail as they must
    four-state: PASS, no unknown control output after reset; the netlist with an open reset pin fails as it must
    scan shift: PASS, 8 of 8 chains shift; the broken chain fails as it must

The tables are tests/NAME/results.rst for the base and
eco/results/NAME/results.rst for release 1.3, both from this run
(``make results``; they differ from run r24's only in dates, commit and
build times).

The project's clock tree check at the slow corner read the same figures as
run r24 on both final layouts: in release 1.3 CLK_RX 2.0185 to 2.5245 ns
(skew 0.5061), CLK_PIXA skew 0.2619, CLK_PIXB 0.2680, PCLK 0.1520,
CLK_REF 0.0120 ns; at the fast corner 0.1868 ns of skew at most. Sign-off's
clock-pin slew at typical is 68.7 ps.

Hand-off
--------

The hand-off views of both configurations were written from the clean work
tree of 381dcfd with the recorded runs' extraction, and all 14 read-back
checks passed for each: ``runs/r25_handoff_manifest.tsv`` (database sha1
64c1685b00b5) and ``runs/r25_sync_handoff_manifest.tsv`` (a0cce345bded).
Each corner's Liberty view is written in a session of its own. Against run
r24's manifests, the netlists, LEF, Liberty views, pins and constraints
have the same sha256; the GDS and the three SPEF views have the same sizes
and other sha256 (the SPEF header's ``*DATE`` line is the run's time; the
GDS was not compared past its size, since run r24's file is not on this
machine); the stop-restart tables carry this run's dates. Release 1.3's
hand-off views are those of ``runs/r25_sync_handoff_manifest.tsv``.

Before and after
----------------

Release 1.1 is run r19 and release 1.2 run r21, both from sign-off; r24 and
r25 from their recorded sign-off runs. The clock parts come from
``scripts/clock_power.py`` (runs/r19_clock_power.rst,
runs/r25_clock_power.rst and runs/r25_sync_clock_power.rst). The clock tree
figures are the project's clock tree check at the slow corner on the final
layouts, and the clock-pin slew is sign-off's ``clock_slew_ps``.

==================================== ============ ============ ============ ============ ============
figure                               release 1.1  release 1.2  r24 1.3      r25 base     r25 1.3
==================================== ============ ============ ============ ============ ============
power at the workload, mW            52.589       52.608       43.398       43.351       43.398
clock group, mW                      23.219       23.224       13.853       13.835       13.853
sequential group, mW                 18.094       18.111       18.051       18.028       18.051
tree builder's buffers, mW           17.32        -            10.65        10.63        10.65
dummy loads, cells                   316          316          0            0            0
balancing chain cells (mW)           651 (2.82)   -            468 (1.21)   468 (1.21)   468 (1.21)
SRAM feed and lead cells (mW)        81 (0.95)    -            75 (1.00)    75 (1.00)    75 (1.00)
hold cells (PHY, SRAM write)         268 (132,35) -            546 (132,56) 546 (132,56) 546 (132,56)
setup slack at slow, ns              +0.078       +0.113       +0.272       +0.135       +0.272
hold slack at fast, ns               +0.024       +0.035       +0.136       +0.128       +0.136
CLK_RX latest at slow, ns            2.399        2.396        2.525        2.534        2.525
CLK_RX skew at slow, ns              0.427        0.427        0.506        0.513        0.506
CLK_PIXA skew at slow, ns            0.374        0.383        0.262        0.249        0.262
CLK_PIXB skew at slow, ns            0.273        0.263        0.268        0.268        0.268
clock-pin slew at typical, ps        63.2         62.6         68.7         72.3         68.7
cell area, um2                       740,919      742,536      717,915      716,245      717,915
==================================== ============ ============ ============ ============ ============

Release 1.3 keeps 9.19 mW (17.5%) of release 1.1's 52.589 mW off the
design at the workload, nearly all of it in the clock group (23.219 to
13.853 mW), and meets its goal of at most 48.0 mW. Its setup and hold
margins are above release 1.1's figures (the goals +0.078 and +0.024 ns).
The margin to the 0.6 ns skew limit is 0.094 ns in CLK_RX, whose skew rose
from release 1.1's 0.427 ns with release 1.3's trees and routing
(runs/r24.rst, CLK_RX's skew).

Clock network power
-------------------

``make release`` wrote the clock network's table of each configuration
from its recorded sign-off run (``scripts/clock_power.py``, first line
naming the run's clone /var/cache/rel25/main); they are copied as
runs/r25_clock_power.rst for the base and runs/r25_sync_clock_power.rst for
release 1.3, TSVs beside them. Apart from that first line they equal run
r24's tables: the clock group is 13.835 mW in the base and 13.853 mW in
release 1.3, the tree builder's 1,147 buffers take 10.63 and 10.65 mW, 468
balancing chain cells 1.21 mW, the 75 SRAM feed and lead cells 1.00 mW, no
dummy loads, and 546 hold buffers (132 on the PHY inputs, 56 on SRAM write
ports).

What was not done
-----------------

- The integration figures (doc/integration_figures.rst) were not written
  again; they are run r24's, from the same databases to the byte.
- No other thread count or machine kind was tried; the databases repeat
  only at the pinned twelve threads as far as these runs show.
- The timing ECO stage still upsizes without regard to hold, and the
  flow's fanout report still counts antenna diodes (README, Open items).
