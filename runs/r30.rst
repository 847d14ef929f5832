r30: release run of release 1.4
================================

Run r30 is ``make release RUN=r30`` in a clean clone of commit c4420ec with
an empty build folder, at the flow's pinned twelve threads, on the machine
of run r28 (15 cores, 47 GB). Commit c4420ec has run r28's sources with the
fixes of 5d6cec2 (the sync ECO's edge-buffer limit and the hand-off SDC
read-back of the spare flops' tied clock pins) and r28's base rows in
runs/signoff.csv; the commits between them change no input of the base
flow or the timing ECO stage.

- The base configuration (``rosarno_drx``) read SIGNOFF PASS in its
  recorded run and in its release run with the release bars (goals 6 of 6;
  record 21 of 21 against run r28's rows): 43.339 mW at the workload,
  setup +0.13811 ns, hold +0.13145 ns.
- Release 1.4 (``rosarno_drx_sync``) read SIGNOFF PASS in its recorded run
  and in its release run with the release bars (goals 8 of 8, record 21 of
  21 against its own recorded run): 43.372 mW at the workload, setup
  +0.34371 ns, hold +0.12975 ns, 59 cells added and none moved.
- Every own check passed in both configurations, the hand-off read-back
  (15 of 15 in each) and the spare report among them.

So release 1.4 is signed off by this run, at commit c4420ec.

.. image:: r30_final.png

The picture is release 1.4's final layout (the sync polarity ECO's GDS,
sha1 e9ff04cedd58, ``klayout -zz -r scripts/layout_picture.py`` with the
61 cluster centres of the spare report as marks, in black).

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit c4420ec, run r30, release 1
    sync_synth: started, log build/logs/sync_synth.log
    19:00:23 base flow
    20:00:22 base flow and timing ECO stage: exit 0
    20:00:22 sync synthesis: exit 0
    signoff_base: started, log build/logs/signoff_base.log
    20:00:22 sync layout ECO
    20:27:43 sync layout ECO: exit 0
    20:27:43 sync sign-off
    21:18:51 done
    rosarno_drx: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx PASS, 8 passed, 0 failed
    rosarno_drx_sync: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_sync PASS, 8 passed, 0 failed

The whole run took 2 hours 18 minutes (19:00 to 21:18 UTC): the base flow
and the ECO stage 60 minutes, the sync layout ECO 27 minutes, the sync
sign-off 51 minutes. Beside it ran CI on a clean clone of the same commit
(three test cores at low priority, 19:00 to 19:11) and the layout picture
(about a minute, at 20:28).

Databases
---------

=========================================== ============= =============
database (``6_final.odb``, sha1)            r28           r30
=========================================== ============= =============
base flow                                   4430129f4a24  4430129f4a24
timing ECO stage, release 1.4's base        3720a552d8d5  3720a552d8d5
sync polarity ECO, release 1.4              (not kept)    fa97bc634dd0
=========================================== ============= =============

Sign-off
--------

Base configuration, recorded run and release run::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base databases equal run r28's to the byte, so the base's figures equal
r28's rows in runs/signoff.csv, ``excepted_endpoints`` 12,486 included, and
``make results`` left those rows as they were.

Release 1.4, recorded run and release run::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 31 passed; not applicable: rebuilt, levels, faults

Release 1.4's figures::

    power_mw=43.372 setup_slack_ns=0.34371 hold_slack_ns=0.12975
    cells_added=59 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=24981
    cell_area_um2=7.3762e+05

runs/signoff.csv held no row of the sync configuration (runs/r28.rst), so
its record bar compared the release run with its recorded run; ``make
results`` then wrote this run's sync rows into it, and the netlist
simulations' tables of both configurations (tests/ and eco/results/).
The clock network tables are runs/r30_clock_power.rst and
runs/r30_sync_clock_power.rst. Sign-off's
notes say, as before, that its DRC takes the kit's SRAMs as black boxes and
did not check density.

Own checks
----------

Each configuration ran its own checks on its final netlist and layout, as
in run r28: floorplan targets (4,825 scan flops on chains, 122 spare flops
left out, four lockup latches, the bypassed lockup and a spare put on a
chain both caught), the layout checks (23 of 23 in each), the netlist
simulations (stop-restart 64 of 64, four-state, scan shift 8 of 8, each
with its failing case), the spare report (PASS, 61 clusters, 1,281 cells,
none used, with its doctored cases) and the clock network power table.
The hand-off views of each configuration were written from the clean work
tree of c4420ec, and 15 of 15 read-back checks passed in each:
runs/r30_handoff_manifest.tsv (database sha1 3720a552d8d5) and
runs/r30_sync_handoff_manifest.tsv (fa97bc634dd0). Release 1.4's hand-off
views are those of the second manifest; their spare table is
views/spares.

The sync polarity ECO on release 1.4's base
-------------------------------------------

The ECO's frozen figures: ``cells_added`` 59 (goal at most
64), ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``nets_rerouted`` 24981
(every net is routed again, as in releases 1.2 and 1.3). Its log::

    sync: on the start database's extracted wires, worst setup slack 0.1381 ns
    sync: _74714_/Y (sg13g2_o21ai_1) edge 1.817 ns, setup slack 0.1381 ns, 2 pins on its net
    sync: 1 start drivers with an edge over 1.0 ns on paths under 0.25 ns
    sync: 55 cells added, 9 of them flops, 0 new clock leaves
    sync: repair added 3 cells

The 59 added cells are the ECO's 52 logic cells, two port buffers and a
fanout buffer, the one edge buffer and three repair buffers, against run
r28's 68 with ten edge buffers. Setup came out at +0.344 ns (r28: +0.361
ns with the ten buffers). Its spare report passed with no spare used, and
``cells_moved`` 0 covers the spares with every other start cell.

Before and after
----------------

Release 1.3 is run r25 (base and release 1.3), from its recorded sign-off
runs; r30 likewise. The clock and sequential groups are sign-off's group
figures, the clock tree figures come from the project's clock tree check at
the slow corner on the final layouts, and the clock-pin slew is sign-off's
``clock_slew_ps``.

==================================== ============ ============ ============ ============
figure                               r25 base     r25 1.3      r30 base     r30 1.4
==================================== ============ ============ ============ ============
power at the workload, mW            43.351       43.398       43.339       43.372
clock group, mW                      13.835       13.853       13.905       13.911
sequential group, mW                 18.028       18.051       18.023       18.052
setup slack at slow, ns              +0.135       +0.272       +0.13811     +0.34371
hold slack at fast, ns               +0.128       +0.136       +0.13145     +0.12975
CLK_RX latest at slow, ns            2.534        2.525        2.494        2.489
CLK_RX skew at slow, ns              0.513        0.506        0.529        0.521
CLK_PIXA skew at slow, ns            0.249        0.262        0.323        0.322
CLK_PIXB skew at slow, ns            0.268        0.268        0.269        0.268
clock-pin slew at typical, ps        72.3         68.7         73.5         73.2
cell area, um2                       716,245      717,915      735,879      737,615
spare cells                          0            0            1,281        1,281
==================================== ============ ============ ============ ============

Power stays under release 1.4's goal of 44.0 mW in both configurations,
and setup and hold above its goals (+0.078 and +0.024 ns). Setup gained in
both. The cell area grew by 19,634 um2 in the base: the 1,281 spare cells
and the 104 flops of the ECO stage's new rule. Against release 1.3, these
margins fell:

- Hold in release 1.4, +0.136 to +0.130 ns at the fast corner. Its worst
  path now runs in CLK_RX from ``u_cnt_rx.snap_data[62]``, on the gated
  snapshot clock's subtree whose leaf reaches it at 0.94 ns, to
  ``u_parser.entry_seq_q[45]``, whose leaf reaches it at 1.06 ns; release
  1.3's worst was a tracker path at +0.136 ns.
- CLK_PIXA's skew, 0.262 to 0.322 ns in release 1.4 (0.249 to 0.323 in the
  base), against the 0.6 ns limit. In the base (runs/r28.rst, the same
  database) its earliest sink, FIFO A bank 2's read clock, arrives 41 ps
  earlier and its latest, ``u_pix_a.h_sync_start_q[3]``, 32 ps later than
  release 1.3's extremes. The trees were built on a placement with 13
  spare clusters in that domain; no further cause was read.
- CLK_RX's skew, 0.506 to 0.521 ns in release 1.4 (0.513 to 0.529 in the
  base): its latest sinks arrive earlier than in release 1.3 (2.489 against
  2.525 ns), and its earliest, an SRAM write clock, earlier by more.
- The clock-pin slew at typical, 68.7 to 73.2 ps in release 1.4; the limit
  is 150 ps.
- The clock group, 13.853 to 13.911 mW in release 1.4 (+0.058 mW).

Spare cells
-----------

The spare report on both final databases reads as in run r28 (runs/r28.rst,
Spare cells): 61 clusters, 1,281 cells, 16 cells and five holding tie cells
a cluster, every logic cell within 239.8 um of a cluster of its domain, and
each spare type within 231.8 um of every logic cell (limit 250 um), no
spare used. The table is views/spares/spare_report.rst of the hand-off.

What was not done
-----------------

- The integration figures (doc/integration_figures.rst) were not written
  again; they are release 1.3's.
- The README's table of targets and results still gives release 1.3's
  figures (run r25); release 1.4's are in this record.
- No other thread count or machine kind was tried.
