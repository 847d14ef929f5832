r33: release run of release 1.5, with its work-tree build r31
=============================================================

Release 1.5 adds an active-low option for each panel's data enable
(``CTRL`` bits 2 and 3) and raises the ID to ``32'h5244_5803``, in metal
alone on release 1.4's final database (the specification, Data-enable
polarity). Run r31 built and signed the change off in the work tree on
run r30's databases, run r32 was a release run stopped after 34 minutes for
a fix that r31 found, and run r33 is ``make release RUN=r33`` in a clean
clone of commit 89231c9 with an empty build folder, at the flow's pinned
twelve threads (six for the data-enable ECO), on the machine of run r30
(15 cores, 47 GB).

- The base configuration (``rosarno_drx``) and release 1.4
  (``rosarno_drx_sync``) read SIGNOFF PASS in their recorded runs and in
  their release runs with the release bars, each compared with run r30's
  committed rows (record 21 of 21). Their databases are run r30's to the
  byte (base 4430129f4a24, ECO stage 3720a552d8d5, sync ECO fa97bc634dd0).
- Release 1.5 (``rosarno_drx_de``, database cf8f95f92858) read SIGNOFF
  PASS in its recorded run and in its release run with the release bars
  (goals 9 of 9, record 21 of 21 against its own recorded run): 43.380 mW
  at the workload, setup +0.34371 ns, hold +0.12975 ns, no cell added,
  moved, removed or resized, 74 nets rerouted.
- Every own check of the base and of release 1.4 passed. Of release 1.5's
  nine own checks seven passed (spare report with 16 spares named as used,
  scan shift 8 of 8, stop-restart 64 of 64, four-state, mask layers, clock
  power, hand-off with 15 of 15 read-back checks) and two failed: the
  floorplan check and the clock tree check failed the four spare flops in
  use, as they fail every spare on a chain or a tree. Both checks take the
  spares that a change names as used since commits b493500 and 262d9f1,
  and on r33's database they then passed (section Own checks below).
- The hand-off manifest of release 1.5 reads "modified" in its work-tree
  column, because the recorded run's rows of ``rosarno_drx_de`` stood in
  runs/signoff.csv while the hand-off ran (section Hand-off).

So r33 does not sign release 1.5 off: ``make release`` ended FAIL on
``rosarno_drx_de`` for the two own checks, and its manifest is not clean.
A release run at a commit with both fixes and r33's record rows is the
next step.

.. image:: r33_final.png

The picture is release 1.5's final layout (GDS sha1 c63e63429c08, ``klayout -zz -r
scripts/layout_picture.py``) with the 16 spares in use marked in black:
the register cells of both bits beside the APB bank (top left), each
engine's copy beside its sync polarity copies, and the two XNORs beside
the DE output registers of pixel engine A (middle) and B (right).

The change
----------

In the patched RTL (eco/de/rtl.patch, after release 1.2's patches) the APB
bank gains ``a_de_low_q`` and ``b_de_low_q`` on ``CTRL`` bits 2 and 3, each
engine copies its bit into ``de_low_q`` with its timing when the
synchronized enable rises, and the DE output register takes
``visible ^ de_low`` while the engine runs and ``de_low`` in its last cycle
before the gated clock stops. The bench patch (eco/de/tb.patch) models the
written and copied polarity in the display checker and adds cases to test
``config``: each polarity on each panel with both panels running, the reset
value, a polarity written while the stream runs (taken at the next enable),
DE while disabled, in reset and after a pixel clock stop, and the ID. With
DE made to ignore the polarity in the copy, the bench failed (``BENCH
FAIL: 483 checks failed in config``).

Mutants of the new logic (tests/de_mutants, 14 one-line changes to the
register, the copy, the output register and the ID, four Verilator builds
side by side, about 260 s) were all caught by test ``config``, and the copy
without its mutants passed. One more, the engine's copy reset to 1, is
listed as equivalent and not run: the output register resets with it, and
the gated clock first ticks one edge after the copy is loaded from
``CTRL``, so the reset value never reaches DE while ``scan_en`` is low.
Sign-off's own draw on the patched copy (54 mutants) drew none in the new
logic, and its five survivors are those of the specification, Mutants.

The edit on release 1.4's final database
----------------------------------------

``eco/de/de_eco.tcl`` took 16 spares from five clusters, moved no cell and
resized none:

======================= ======================================== ===============================
cluster                 spares in use                            for
======================= ======================================== ===============================
``spare_pclk_02``       both ``sdfrbpq_1``, ``mux2_1``,          ``CTRL`` bits 2 and 3, bit 2's
                        ``a21oi_2``                              next state, bit 3's read data
``spare_pclk_00``       ``mux2_1``, both ``inv_1``, ``a21oi_2``  bit 3's next state, bit 2's read
                                                                 data, both read inverters
``spare_clk_pix_a_00``  ``sdfrbpq_1``, ``mux2_1``, ``buf_4``     engine A's copy and its driver
``spare_clk_pix_a_01``  ``xnor2_1``                              engine A's DE next state
``spare_clk_pix_b_01``  ``sdfrbpq_1``, ``mux2_1``, ``buf_4``     engine B's copy and its driver
``spare_clk_pix_b_03``  ``xnor2_1``                              engine B's DE next state
======================= ======================================== ===============================

The four flops joined leaves of their RTL clocks and were spliced into
chains beside a flop of the same leaf, from the edit's log::

    de: spare_pclk_02_dff_0 clocked from clknet_5_23__leaf_u_apb.config_clk (6 sinks), spliced after u_apb.a_hsync_q\[20\]$_DFFE_PN0P_ (59.0 um away), before u_apb.a_vtiming_q\[20\]$_DFFE_PN0P_
    de: spare_pclk_02_dff_1 clocked from clknet_5_23__leaf_u_apb.config_clk (7 sinks), spliced after u_apb.a_hsync_q\[20\]$_DFFE_PN0P_ (55.3 um away), before spare_pclk_02_dff_0
    de: spare_clk_pix_a_00_dff_1 clocked from clknet_4_11_0_clkzone_12_net_regs (7 sinks), spliced after u_pix_a.v_active_q\[11\]$_DFFE_PN0P_ (16.6 um away), before u_pix_a.v_active_q\[10\]$_DFFE_PN0P_
    de: spare_clk_pix_b_01_dff_1 clocked from clknet_4_3__leaf_clkzone_22_net_regs (7 sinks), spliced after u_pix_b.v_active_q\[2\]$_DFFE_PN0P_ (11.3 um away), before u_pix_b.v_active_q\[1\]$_DFFE_PN0P_
    scan: chain lengths 0 603 1 603 2 603 3 604 4 603 5 604 6 606 7 608
    scan: chain lengths 0 603 1 603 2 603 3 604 4 603 5 605 6 607 7 610

Each engine's copy sits on the ungated clock beside the sync polarity
copies, about 1.5 mm from the DE output register, so the copy's spare
``buf_4`` drives that wire (1,549 um to the XNOR in engine A, 1,650 um in
engine B) and the flop's own net stays short. The XNOR takes the existing
NAND of run and visible, and the inverter that fed the output register
(``_47445_`` in engine A, ``_48003_`` in engine B) keeps its input and
loses its output net. ID bit 0 moved to release 1.2's tie-high net; the
tie-low that gave it keeps its net without a load. In run r31 that tie
first lost its net as well, and sign-off's ``frozen`` counted it as a
removed cell (``cells_removed`` 1, with every cell in place and the check
passing). The edit now keeps the net and stops when a cell loses its last
connection; with the tie cut again it stopped as it must (``de:
_78121__2 moved, changed or lost its last connection``).

Routing with the untouched wires held
-------------------------------------

The edit touched the spares' holding nets, the nets that the spares
join, eleven new nets and the freed tie-low's net, and removed the two
freed inverter outputs' nets. Twelve nets of the base covered pins of the
spares in use and were routed again (``eco/trial/pin_blockers.py``), and
the first routing round left eight markers, Metal2 spacing and shorts
between touched and held wires, whose held nets the second round routed as
well. From r33's layout log (run r31 read the same with one net fewer, the
tie-low's)::

    pin_blockers: 12 nets cover pins of the spares in use
    trial_route: 45113 nets held as 786936 special shapes, 66 nets to route
    trial_route: 8 router markers
    de: round 1 left markers, the nets they name are routed again
    trial_route: 45106 nets held as 786726 special shapes, 73 nets to route
    trial_route: 0 router markers
    trial_route: check_antennas returned 0

Sign-off counts 74 nets rerouted, against a goal of at most 200; the 45,106
held nets kept their wires. The layout step took 23 minutes at six threads
beside the sync sign-off. Only metal and via masks changed against release
1.4 (``tests/mask_layers``, XOR of each layer of the two GDS files, r33)::

    layer           polygons  area_um2
    Metal1.drawing        18     0.254
    Metal2.drawing       532   586.930
    Via1.drawing          90     2.890
    Via2.drawing         655    23.581
    Metal3.drawing       383  1289.388
    Via3.drawing         174     6.281
    Metal4.drawing       103   597.161
    Via4.drawing          57     2.058
    Metal5.drawing        26   435.872

So the masks of Metal1 to Metal5 and Via1 to Via4 change, and TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer stay. The Metal1 change
is 18 small pieces at pins. The same check on release 1.4 against its base
(the sync ECO, which added cells) failed as it must, on Activ, GatPoly,
Cont, pSD, NWell and the diode recognition layer.

Sign-off
--------

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit 89231c9, run r33, release 1
    22:50:13 base flow
    23:50:32 base flow and timing ECO stage: exit 0
    23:50:32 sync synthesis: exit 0, data-enable synthesis: exit 0
    23:50:32 sync layout ECO
    00:17:59 sync layout ECO: exit 0
    00:17:59 sync sign-off
    00:17:59 data-enable layout ECO
    00:41:13 data-enable layout ECO: exit 0
    00:41:13 data-enable sign-off
    01:47:20 done
    rosarno_drx: PASS
      make signoff: rosarno_drx PASS, 8 passed, 0 failed
    rosarno_drx_sync: PASS
      make signoff: rosarno_drx_sync PASS, 8 passed, 0 failed
    rosarno_drx_de: FAIL
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_de FAIL, 7 passed, 2 failed

The whole run took 2 hours 57 minutes. Release 1.5's recorded run waited
for the sync configuration's (the runs share runs/signoff.csv under a
lock) and took 47 minutes with the wait. Beside it ran CI on a clean clone
of commit 89231c9 (three test cores at low priority, 22:51 to 23:11, 17 of
17 steps passed).

Release 1.5, recorded run and release run (groups in the order they
finished)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    21 of 21 items passed
    PASS  bench        19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS rosarno_drx_de: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed
    SIGNOFF PASS rosarno_drx_de: 31 passed; not applicable: rebuilt, levels, faults

The other groups (lock, design, size, placement, grid, antenna,
parasitics, corners, constrained, sdc, exceptions, coverage, macros,
gatesim, power) passed too. ``frozen`` kept ``base_layers``, pins, pin
order and outline; ``crossings`` found the new polarity registers by their
output nets (``u_apb.cfg_a_de_low``, ``u_apb.cfg_b_de_low``), qualified by
each engine's enable synchronizer; ``equiv`` proved the layout's netlist
equal to the patched RTL's synthesis. The record bar compared release 1.5
with its own recorded run, since runs/signoff.csv had no rows of it; r33's
rows are committed with this record.

Goals of release 1.5:

===================== ========== ==========================================
figure                r33        goal
===================== ========== ==========================================
``cells_added``       0          at most 0
``cells_moved``       0          at most 0 (``cells_removed`` and
                                 ``cells_resized`` 0 too)
``nets_rerouted``     74         at most 200
``power_mw``          43.380     at most 44.0
``setup_slack_ns``    +0.34371   at least 0.078
``hold_slack_ns``     +0.12975   at least 0.024
===================== ========== ==========================================

Own checks
----------

Release 1.5's own checks on its final netlist and layout in r33:

- spare report: PASS, 61 clusters, 1,281 cells, 16 used, every logic cell
  within 250 um, each doctored case as expected (10 of 10);
- scan shift: 8 of 8 chains shift with the spare flops in use, against
  the edit's chain lengths (603 to 610 flops); stop-restart 64 of 64;
  four-state PASS; each bad netlist failed as it must;
- mask layers: PASS (above), and the layout with new cells failed;
- clock power table: runs/r33_de_clock_power.rst (13.913 mW in the clock
  group);
- hand-off: 21 views, 15 of 15 read-back checks;
- floorplan: FAIL, ``scan chain 5``, ``6`` and ``7`` (``spare
  spare_clk_pix_a_00_dff_1 on the chain`` and likewise), ``scan coverage``
  and ``scan balance``, since the chain walk stopped at the first spare;
- layout: FAIL, ``final_clock_tree`` alone (22 of 23 cases), on the four
  spare flops in use, which the check counts as spares on a clock.

Both checks were written for the base, where a spare on a chain or a tree
is a fault, and neither took the spares a change names as used, as the
spare report and the scan shift do. Commits b493500 and 262d9f1 pass the
edit's list to them; a spare so named is an ordinary scan flop and clock
sink, and the doctored cases take a spare not in use. Run in the work
tree at 262d9f1 on r33's release 1.5 database (not in a release run):

- ``scripts/check_floorplan.tcl``: 0 failed; 4,838 scan flops and 118 spare
  flops left out; chains 603, 603, 603, 604, 603, 605, 607 and 610 flops
  (spread 7, within 2% of the mean 604.8); four lockup latches; both bad
  cases caught.
- ``tests/layout_checks/run.sh final``: 23 passed, 0 failed; 4,856 sinks
  and 118 spare flops left out at the slow corner.

Hand-off
--------

The views of release 1.5 (GDS, abstract LEF, netlists, pin table, SPEF and
Liberty at slow, typical and fast, SDC of both modes, the stop-restart
results and the spare tables) were written under build/de/handoff/views
from database cf8f95f92858, and every read-back check passed. The manifest
(runs/r33_de_handoff_manifest.tsv) names commit 89231c9 with the work tree
"modified": in a release run a configuration with no committed record rows
keeps its recorded rows in runs/signoff.csv for the release bars, and the
hand-off runs beside them. Release 1.4's manifest of run r30 reads
"modified" for the same reason (runs/r30_sync_handoff_manifest.tsv), which
the r30 record did not say; the base's and r33's sync manifests read
"clean". With r33's rows committed, each configuration has rows, so the
next release run's hand-offs run on a clean work tree.

Before and after
----------------

Release 1.4 is run r30's sync configuration (the same database as r33's),
from its recorded sign-off run; release 1.5 is r33's. The clock tree
figures come from the project's clock tree check at the slow corner (for
release 1.5 the fixed check above, with the four spare flops as sinks).

==================================== ============ ============
figure                               r30 1.4      r33 1.5
==================================== ============ ============
power at the workload, mW            43.372       43.380
clock group, mW                      13.911       13.913
sequential group, mW                 18.052       18.058
setup slack at slow, ns              +0.34371     +0.34371
hold slack at fast, ns               +0.12975     +0.12975
CLK_RX latest at slow, ns            2.489        2.489
CLK_RX skew at slow, ns              0.521        0.521
CLK_PIXA skew at slow, ns            0.322        0.322
CLK_PIXB skew at slow, ns            0.268        0.264
PCLK skew at slow, ns                0.153        0.158
clock-pin slew at typical, ps        73.2         73.2
cell area, um2                       737,615      737,615
spare cells in use                   0            16
==================================== ============ ============

Setup and hold stay on release 1.4's worst paths, which the change does not
touch. Power grew by 8 uW, in the sequential and clock groups (four more
clocked flops). PCLK's latest sinks, the same APB flops as before, arrive
5 ps later (1.100 against 1.095 ns), and its skew grew by as much; the two
new flops joined its leaf ``clknet_5_23__leaf_u_apb.config_clk``. CLK_PIXB's
earliest sink, FIFO B bank 0's read clock, arrives 5 ps later (2.197
against 2.192 ns), and its skew fell by 4 ps. Neither cause was read
further than these sinks; both skews are far from the 0.6 ns limit.

Not done
--------

- r33 is not the release run of release 1.5 (above); no release run at
  262d9f1 was made in this session.
- The floorplan and clock tree checks with the fix ran on r33's database
  in the work tree, not inside a release run.
- For a configuration without committed record rows, scripts/signoff.sh
  now waits for the release bars and puts runs/signoff.csv back before the
  hand-off (commit after this record). No run has taken that path: with
  r33's rows committed, every configuration has rows.
- The bench cases and the mutants ran on the patched RTL only; the
  netlist simulations (stop-restart, four-state, scan shift) use the
  polarity bits at their reset value, so DE active low was not simulated
  on the netlist.
