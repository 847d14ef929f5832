r28: first release run of release 1.4 (not signed off)
=======================================================

Run r28 is ``make release RUN=r28`` in a clean clone of commit 2822427 with
an empty build folder, at the flow's pinned twelve threads, on a machine of
the same kind as run r25 (15 cores, 47 GB). Commit 2822427 adds one rule to
the timing ECO stage for run r27's capacitance miss (below); the rest of the
sources are run r27's. runs/signoff.csv held run r26's base rows and no row
of the sync configuration.

- The base configuration (``rosarno_drx``) read SIGNOFF PASS in its
  recorded run (goals 6 of 6: 43.339 mW, setup +0.138 ns, hold +0.131 ns)
  and SIGNOFF FAIL in its release run on the record bar alone:
  ``excepted_endpoints`` read 12,486 against run r26's recorded 12,490.
- Release 1.4 (``rosarno_drx_sync``) read SIGNOFF FAIL in its recorded run
  and in its release run on one goal alone: ``cells_added`` 68 against at
  most 64. Its record bar, against its own recorded run, passed 21 of 21.
- Every own check passed in both configurations but the hand-off's SDC
  read-back (``sdc_func`` and ``sdc_shift``), which failed on the spare
  flops' tied clock pins, so no hand-off manifest was written.

So release 1.4 is not signed off by this run. The three causes are read
below, and commit 5d6cec2 and the rows of this run in runs/signoff.csv
answer them for the next release run.

.. image:: r28_final.png

The picture is the base configuration's final layout (the timing ECO
stage's GDS, ``klayout -zz -r scripts/layout_picture.py`` with the 61
cluster centres of the spare report as marks, in black).

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit 2822427, run r28, release 1
    16:25:30 base flow
    17:28:29 base flow and timing ECO stage: exit 0
    17:28:29 sync synthesis: exit 0
    17:28:29 sync layout ECO
    17:54:43 sync layout ECO: exit 0
    17:54:43 sync sign-off
    18:49:25 done
    rosarno_drx: FAIL
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF FAIL
      make signoff: rosarno_drx FAIL, 6 passed, 2 failed
    rosarno_drx_sync: FAIL
      signoff_record: SIGNOFF FAIL
      signoff_release: SIGNOFF FAIL
      make signoff: rosarno_drx_sync FAIL, 5 passed, 3 failed

The whole run took 2 hours 24 minutes (16:25 to 18:49 UTC): the base flow
and the ECO stage 1 hour 3 minutes, the sync layout ECO 26 minutes, the
sync sign-off 55 minutes. Beside it ran run r29's trial layout and its
sign-off subsets at three threads (runs/r26.rst) and, after 17:28, nothing
else.

Databases
---------

=========================================== ==============
database (``6_final.odb``, sha1)            r28
=========================================== ==============
base flow                                   4430129f4a24
timing ECO stage, release 1.4's base        3720a552d8d5
=========================================== ==============

The base flow's database equals run r27's (4430129f4a24) to the byte, as
the commits between them change no input of the base flow. The sync
configuration's database of this run is not kept as release 1.4's, since
its ECO changed after the run (below).

The ECO stage's capacitance rule
--------------------------------

Run r27's base sign-off failed electrical on ``u_link.word2_q[2]`` Q,
312.1 fF against 300 at the slow corner. Its net, a scan connection to
``u_parser.entry_seq_q[87]`` with six functional loads, spans 897 um; on
the base's extracted wires it read 201 fF (67% of the limit, under the 70%
at which the stage upsizes), and after the stage's routing 311 fF: its
wire went from 926 to 1,289 um, 360 um more of it on Metal3, as the
antenna rounds' detailed routing moved it. Commit 2822427 upsizes a scan
flop that drives a net longer than 700 um from 60% of its limit
(``upsize_long_flops`` in ``flow/cap_split.tcl``). In this run the stage
upsized 292 drivers by the 70% rule and 104 flops by the new one,
``u_link.word2_q[2]`` among them, and split 125 nets::

    cap_split: 292 drivers upsized, 297 pins near their limit left as they are, 91 drivers of them without a larger size to be split
    cap_split: 104 flops on nets longer than 700 um upsized
    cap_split: 125 nets split

The stage ended with no slew or capacitance violator on its extraction,
and sign-off's electrical group passed 19 of 19 in both configurations.

A closing round after the stage's routing was tried first, on run r27's
ECO result: it read the stage's final extraction, upsized that one flop and
routed its six nets again. The detailed router, started on the loaded
routes, reported 988 markers in its first iteration (nearly all Metal1
spacing at clock buffers' pins), rerouted 279 nets to clear them, and
setup fell to -0.208 ns on a clk_pix_a path whose ``o21ai_1`` then drove
121 fF. The same router on the same database with no change at all
reported 928 markers in its first iteration. The round was not taken.

The record bar of the base configuration
----------------------------------------

::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 12486, recorded as 12490 (within 0.02)
    SIGNOFF FAIL rosarno_drx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The timing audit of the func mode at the slow corner of this run and of
run r26 list the same exceptions; they differ in the antenna diodes' input
pins, which the timer counts as endpoints: run r26's final database has
``ANTENNA_569/A``, ``ANTENNA_570/A`` and ``ANTENNA_740/A`` among its timed
pins where this one has ``ANTENNA_565/A`` and ``ANTENNA_566/A`` (30,006
against 30,004 timed endpoints), and the diodes on excepted nets differ in
the same way. The ECO stage's new rule changed routes, and with them the
diodes of the antenna rounds (200, 7 and 2 in this run). The figure moves
with the diodes, so the committed rows must come from the database that
the release builds: runs/signoff.csv now holds this run's base rows
(``make results``), and the base flow and ECO stage are unchanged after
2822427, so the next release run builds the same base database and compares
with them.

The goal of the sync configuration
----------------------------------

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail cells_added: 68 (at most 64)

The 68 added cells are the ECO's 52 logic cells (nine flops, 42 gates and
a tie cell, as in run r20), two port buffers and one fanout buffer, three
repair buffers on the global routes, and ten edge buffers. The edge-buffer
step buffers a start driver whose output edge on the start database's
extracted wires is over 1.0 ns on a path with less than ``slack_limit`` of
setup slack; with 0.5 ns it took ten drivers on release 1.4's base (five on
release 1.3's), nine of them on paths with 0.35 to 0.41 ns of slack. The
one loss it answers was 86 ps, on ``_74714_`` in run r23. Commit 5d6cec2
sets ``slack_limit`` to 0.25 ns (the setup goal of 0.078 ns plus twice that
loss), which leaves ``_74714_`` (0.138 ns) as the one buffered driver.
The sync layout ECO's edit with that limit, started on this run's base
database after the run, logged::

    sync: 1 start drivers with an edge over 1.0 ns on paths under 0.25 ns
    sync: 55 cells added, 9 of them flops, 0 new clock leaves
    sync: repair added 3 cells

that is 59 cells with the one edge buffer. Its routing was stopped in the
detailed router's third iteration, to leave the machine to the next
release run, which makes the same ECO on the same base; it was not signed
off.

Sign-off
--------

Release 1.4's figures in this run (sync configuration, both sign-off runs)::

    power_mw=43.377 setup_slack_ns=0.36124 hold_slack_ns=0.12061
    cell_area_um2=7.3766e+05 cells_added=68 cells_moved=0 cells_removed=0 cells_resized=0

Every other group passed in both configurations and both runs, DRC
included (3 of 3 in each recorded run). Sign-off's notes say, as before,
that its DRC takes the kit's SRAMs as black boxes and did not check
density.

Own checks
----------

Each configuration ran its own checks on its final netlist and layout:

- floorplan targets: 4,825 scan flops on chains and 122 spare flops left
  out; chains of 603 to 604 flops in the base and 603 to 608 in release
  1.4, four lockup latches, the bypassed lockup and a spare flop put on a
  chain both caught;
- layout checks, 23 of 23 in each (clock tree at slow and fast, spans, the
  TopMetal2 checks and feed points, each with its doctored cases);
- netlist simulations::

      stop-restart: PASS, 64 of 64 cases pass; the forced-reset run and the cut-reset netlist fail as they must
      four-state: PASS, no unknown control output after reset; the netlist with an open reset pin fails as it must
      scan shift: PASS, 8 of 8 chains shift; the broken chain fails as it must

- spare report PASS on both final databases (table below), with its
  doctored cases failing as they must;
- the clock network power table of each configuration.

The hand-off views of the base were written and 13 of their 15 read-back
checks passed; ``sdc_func`` and ``sdc_shift`` failed::

    FAIL check_setup            123 lines from check_setup; Warning: There are 122 unclocked register/latch pins.,   spare_clk_pix_a_00_dff_0/CLK, ...

The spare flops' clock pins are tied low by design (the specification,
Spare cells). Commit 5d6cec2 takes such a pin only on a flop named
``spare_*_dff_*`` whose clock net a tie-low cell drives; every other line
of check_setup still fails the check, and a doctored netlist with one spare
renamed fails it. On this run's base views, with the scripts of 5d6cec2::

    PASS check_setup            0 lines from check_setup, besides 122 unclocked clock pins of spare flops tied low
    doctored: sdc_unclocked fails in sdc_func as it must: FAIL check_setup            2 lines from check_setup, besides 121 unclocked clock pins of spare flops tied low; ...
    doctored: 12 caught, 0 missed

No manifest was written in this run, in either configuration.

Spare cells
-----------

``scripts/spare_report.py`` on the timing ECO stage's database (sha1
3720a552d8d5); the sync configuration's database gave the same table with
no spare used (``SPARES PASS: 61 clusters, 1281 cells``)::

    master                  clk_pix_a  clk_pix_b  clk_ref  clk_rx  pclk  total
    sg13g2_sdfrbpq_1        26         22         2        62      10    122
    sg13g2_nand2_2          26         22         2        62      10    122
    sg13g2_nor2_2           26         22         2        62      10    122
    sg13g2_inv_1            26         22         2        62      10    122
    sg13g2_buf_4            13         11         1        31      5     61
    sg13g2_mux2_1           13         11         1        31      5     61
    sg13g2_xnor2_1          13         11         1        31      5     61
    sg13g2_a21oi_2          13         11         1        31      5     61
    sg13g2_o21ai_1          13         11         1        31      5     61
    sg13g2_dlygate4sd3_1    13         11         1        31      5     61
    sg13g2_tiehi            13         11         1        31      5     61
    sg13g2_tielo            13         11         1        31      5     61
    sg13g2_tielo (holding)  65         55         5        155     25    305
    total                   273        231        21       651     105   1281

    domain     clusters  farthest logic cell from a cluster of its domain
    clk_pix_a  13        218.2 um
    clk_pix_b  11        239.8 um
    clk_ref    1         217.6 um
    clk_rx     31        226.3 um
    pclk       5         219.8 um

Each spare type lies within 231.8 um of every logic cell (limit 250 um).

Before and after
----------------

Release 1.3 is run r25 (base and release 1.3), from its recorded sign-off
runs; r28 likewise. The clock group and the sequential group come from
``scripts/clock_power.py``, the clock tree figures from the project's
clock tree check at the slow corner on the final layouts, and the
clock-pin slew is sign-off's ``clock_slew_ps``.

==================================== ============ ============ ============ ============
figure                               r25 base     r25 1.3      r28 base     r28 1.4
==================================== ============ ============ ============ ============
power at the workload, mW            43.351       43.398       43.339       43.377
clock group, mW                      13.835       13.853       13.905       13.919
sequential group, mW                 18.028       18.051       18.023       18.047
setup slack at slow, ns              +0.135       +0.272       +0.138       +0.361
hold slack at fast, ns               +0.128       +0.136       +0.131       +0.121
CLK_RX latest at slow, ns            2.534        2.525        2.494        2.482
CLK_RX skew at slow, ns              0.513        0.506        0.529        0.504
CLK_PIXA skew at slow, ns            0.249        0.262        0.323        0.320
CLK_PIXB skew at slow, ns            0.268        0.268        0.269        0.273
clock-pin slew at typical, ps        72.3         68.7         73.5         73.2
cell area, um2                       716,245      717,915      735,879      737,664
spare cells                          0            0            1,281        1,281
==================================== ============ ============ ============ ============

Power stays under release 1.4's goal of 44.0 mW in both configurations,
and setup and hold above its goals (+0.078 and +0.024 ns). The cell area
grew by 19,634 um2 in the base: the 1,281 spare cells and 104 more
upsized flops. Against release 1.3, these margins fell:

- Hold in release 1.4, +0.136 to +0.121 ns at the fast corner. Its worst
  path is now a write into FIFO B (``u_parser.wr_data_a[7]``, an
  ``sg13g2_sdfrbpq_2``, through the ECO stage's buffers ``max_cap16077``
  and ``wire16072`` to ``u_fifo_b.g_bank[1]``'s ``A_DIN[7]``), where release
  1.3's worst was a tracker path at +0.136 ns. The base reads +0.131 ns;
  the sync ECO's full reroute took 10 ps off that write path.
- CLK_PIXA's skew, 0.249 to 0.323 ns in the base, against the 0.6 ns
  limit: its earliest sink, FIFO A bank 2's read clock, arrives 41 ps
  earlier (2.022 against 2.063 ns) and its latest, now
  ``u_pix_a.h_sync_start_q[3]``, 32 ps later (2.345 against 2.313 ns).
  The trees were built on a placement with 13 spare clusters in that
  domain; no further cause was read.
- CLK_RX's skew in the base, 0.513 to 0.529 ns: its latest sink arrives
  40 ps earlier (2.494 against 2.534 ns) and its earliest, an SRAM write
  clock, 56 ps earlier (1.964 against 2.020 ns).
- The clock-pin slew at typical, 72.3 to 73.5 ps in the base and 68.7 to
  73.2 ps in release 1.4; sign-off's limit holds.
- The clock group, 13.835 to 13.905 mW in the base (+0.070 mW).

What was not done
-----------------

- No release run passed; release 1.3 stays the current release.
- The hand-off views' manifests were not written (the SDC read-back failed
  before them), and the integration figures were not written again.
- The sync configuration's database of this run is not release 1.4's; the
  sync layout ECO of 5d6cec2 was run on this run's base only as far as the
  trial above.
