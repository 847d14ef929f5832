r26: trial base of release 1.4 (spare cells) and the metal-only trial
=====================================================================

Run r26 is ``make signoff`` in a clone of commit 73204bd, at the flow's
pinned twelve threads, on the 15-core machine: the first base with spare
cells (the specification, Spare cells), its timing ECO stage, and the
base configuration's recorded sign-off. The metal-only trial then ran on
its final database from the work tree (commit c6a0ef0 and later). It is a
trial base, not a release: its sign-off failed on the spares' supply pins,
which commit b1b805b fixes, and its sync configuration was not run to the
end.

- The base flow placed 61 clusters (CLK_RX 31, CLK_PIXA 13, CLK_PIXB 11,
  PCLK 5, CLK_REF 1, four of them for cells of no domain), 1,281 cells, and
  routed with no global-route overflow and no router marker. The timing
  ECO stage left setup at +0.133 ns and hold at +0.126 ns in sign-off.
- The base configuration read SIGNOFF FAIL on grid and ir alone: 2,318
  supply pins of spare gates and ties were on no net. ``global_connect``
  passes over dont_touch cells (ODB-0383 in the detailed placement's log),
  and the spares were marked before the hook's ``global_connect``. Every
  other check passed, the goals of release 1.4 among them (6 of 6).
- The metal-only trial made a scratch bit in CTRL from four spares on the
  final database, with every untouched wire held (below).

Starts
------

One start was stopped before this one and gave no result. It began at
10:06 UTC at commit 66bfa5c with the cluster mix as first planned, and was
stopped during clock tree synthesis when the plan's review changed the mix
(NAND2, NOR2 and AOI21 at drive 2, and a delay cell; the design review,
Spare plan review, rows S5 and S6). This run started at 10:19 from an
empty build folder. Its sync layout ECO was stopped at 12:34, when the
supply pins were found open, so that the corrected base (run r27) could
start.

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit 73204bd, run none, release 0
    10:19:14 base flow
    12:01:33 base flow and timing ECO stage: exit 0
    12:01:33 sync synthesis: exit 0
    12:01:33 sync layout ECO

The base flow and the ECO stage took 1 hour 42 minutes, as in run r25.

Spare cells
-----------

``flow/spares.tcl`` ran in the hook after global placement::

    spare_plan: reach 225 um (250 less 25), 61 clusters: clk_pix_a 13, clk_pix_b 11, clk_ref 1, clk_rx 31, pclk 5, 4 added for cells of no domain
    spares: 1281 spare and holding cells placed

Detailed placement legalized them with the rest (total displacement
129,588 um against run r25's 121,770, the same maximum of 176.3 um). A
legalization of run r25's resized placement with and without spares, in a
scratch session before the run, moved 602 of 41,751 functional cells, by
0.09 um on average and 24.9 um at most.

The spare report (``tests/spares/run.sh``) on the final database of the
timing ECO stage, after the change of its reach rule (below)::

    SPARES PASS: 61 clusters, 1281 cells, 0 used, every logic cell within 250 um (4 s)

Every cluster was complete, with its masters, its inputs on its holding
nets, its outputs open and its gates and ties dont_touch. The farthest
logic cell of each domain lay 217.6 (CLK_REF) to 239.8 um (CLK_PIXB) from a
cluster of that domain, and the farthest from each spare type 223.1 to
231.8 um. Every logic cell had a cluster within 250 um, the median cell
three. The doctored copies (a cluster dropped from the numbering, and one
dropped that only the plan names) failed as they must::

    SPARES FAIL: cluster spare_clk_rx_01 missing: clk_rx has clusters up to 30 but not this one
    SPARES FAIL: cluster spare_clk_rx_30 missing: planned at (360.08, 641.34) um

The report first judged every standard cell, and then failed: 52 buffers
(``wire*``, ``load_slew*`` and a port buffer) lay up to 490 um from a
cluster of their domain and 337 um from any cluster, in the channel between
the FIFO pillars and east of the last pillar. The resizer strings them
through channels that hold no logic after the cover is made, and a change
never needs a spare beside a repeater. The report now judges the logic
cells and gives the reach of the others (the specification, Spare cells,
Reach).

Sign-off of the base configuration
----------------------------------

The recorded run (``signoff run --record``, four lanes, 62 minutes)::

    FAIL  grid         6 of 7 items passed
            fail pins: 2318 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_clk_pix_b_10_hold_4/VDD, ...
    ERROR ir           0 of 1 items passed
            error run: the current of spare_clk_pix_b_10_hold_4, ... and 1156 more cannot be counted, since their supply pins are on no supply net
    PASS  goals        6 of 6 items passed
    SIGNOFF FAIL rosarno_drx (not signed off): 27 passed; failed: grid, ir; not applicable: frozen, rebuilt, levels, faults, record

Equivalence, the RTL check, structure, crossings, timing (slack,
clocks, electrical, constrained, sdc, exceptions), routing, antenna, DRC,
LVS, gatesim and mutants passed. Sign-off needed no entry for the spares:
the constrained, clocks, structure and equivalence checks passed with them
in the netlist.

========================= ============ ============ ==========================
figure                    r25 (1.3)    r26          cause
========================= ============ ============ ==========================
power at the workload     43.351 mW    43.359 mW    spares' leakage and the
                                                    changed placement
setup slack               +0.135 ns    +0.133 ns    another placement
hold slack                +0.128 ns    +0.126 ns    another placement
cell area                 716,245 um2  736,051 um2  spares (+19,475 um2) and
                                                    the ECO stage's repairs
wire length               4.043 m      4.055 m      holding nets and the
                                                    changed placement
CLK_RX latest, skew, slow 2.534, 0.513 2.457, 0.483 another tree
CLK_PIXA skew, slow       0.249 ns     0.323 ns     another tree
========================= ============ ============ ==========================

The clock figures are the clock tree check's on the final databases of the
base configuration (run r25's, and run r26's from the own checks below).
Every goal of release 1.4 was met on this base (power at most 44.0 mW,
setup at least 0.078 ns, hold at least 0.024 ns).

Own checks
----------

Run r26's own sign-off steps ran with the scripts of commit 73204bd:
clock power passed, the layout checks passed (21 of 21), and the
floorplan check and the scan shift failed, because both counted the 122
spare flops as scan flops off every chain (``FAIL scan coverage 4825 of
4947 scan flops on a chain``). The checks now leave spare flops out by
name and fail a spare flop found on a chain or a clock tree, each with a
doctored case of its own. With those scripts (commit c6a0ef0), run on
copies of this run's final database of the base configuration: floorplan
0 failed, layout checks 23 of 23 (CLK_RX skew 0.483 ns at slow), scan
shift 8 of 8, four-state and stop-restart 64 of 64, each bad input
failing as it must.

Metal-only trial
----------------

The trial makes CTRL bit 2 a scratch bit that reads back
(``eco/trial/rtl.patch``) on this run's final database, in metal alone
(``make trial``, the variant ``trial``). Its synthesis is the patched
copy's, with the base's script.

The edit (``eco/trial/trial_eco.tcl``) found the CTRL bank's active-low
load (``_20027_``, the common A2 of both CTRL bits' next-state o21ai) and
the CTRL read select (``_19554_``) by query, and took four PCLK spares::

    trial: spare_pclk_02_dff_0 (sg13g2_sdfrbpq_1) 115.7 um from the anchor
    trial: spare_pclk_02_mux2_0 (sg13g2_mux2_1) 18.8 um from the anchor
    trial: spare_pclk_00_inv_0 (sg13g2_inv_1) 144.4 um from the anchor
    trial: spare_pclk_00_a21oi_0 (sg13g2_a21oi_2) 160.4 um from the anchor
    trial: spare_pclk_02_dff_0 clocked from clknet_5_23__leaf_u_apb.config_clk (6 sinks), spliced after u_apb.a_hsync_q\[20\]$_DFFE_PN0P_ (59.0 um away), before u_apb.a_vtiming_q\[20\]$_DFFE_PN0P_
    trial: reset from net12693 (6 sinks, driver 112.9 um away)
    trial: scan enable from net16495 (4 sinks, driver 44.8 um away)
    trial: write data bit 2 from net1845 (4 sinks, driver 258.5 um away)
    scan: chain lengths 0 603 1 603 2 603 3 604 4 603 5 603 6 603 7 604
    trial: cfg_a_v_sync_start\[8\] covers a pin of a spare in use and is routed again
    trial: cfg_b_h_sync_end\[7\] covers a pin of a spare in use and is routed again
    trial: net14151 covers a pin of a spare in use and is routed again
    trial: u_pix_a.h_sync_end_q\[11\] covers a pin of a spare in use and is routed again
    trial: net14107 covers a pin of a spare in use and is routed again
    trial: 4 spares used (...), 21 nets touched

The flop takes the configuration clock's leaf of the two chain flops it
goes between, so both scan hops keep the chain's skew. Its next state is
the MUX2 (write data while CTRL is loaded, else itself), and the read data
of bit 2 takes an AOI21 and an inverter in front of its register's
next-state gate. No cell was added, moved or resized, and the fill stayed.
The edit touched 16 nets: the four spares' holding nets, the nets that
they join (clock leaf, reset, scan enable, the chain's link, write data
bit 2, the CTRL load and read select, read data bit 2's next state) and
four new nets. Five more were routed again for access to the spares' pins
(below); the log names the last, ``net14107``, as covering a pin, though it
came from a router marker.

Routing with the untouched wires held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing step (``eco/trial/trial_route.py``) detaches the wire of every
other signal net, copies its shapes into special wires and takes its
global routes off, routes the touched nets, and puts the wires and global
routes back. Four trials of the method led to the step as it stands:

1. On run r25's final database, with two nets' wires removed, the router
   routed them (163 um, no marker) and every other net's wire came back
   identical (44,812 of 44,814 nets compared equal, the two routed nets
   aside). The router first stopped on the held nets' global routes
   (DRT-0218) and then on the base's stored pin access (DRT-0300), so both
   are taken off for the run.
2. On this run's database the first full trial read 16 rerouted nets and
   0 added or moved cells in sign-off's ``frozen`` check, but 83 shorts in
   its routing check: the copy of each held wire repeated its last shape,
   because the path iterator refills one shape object. The shapes are now
   copied at once.
3. With the copies right, the router left two markers, a short between the
   spare flop's output and ``u_pix_a.h_sync_end_q[11]``, whose held Metal2
   wire ran over that pin. The base's router runs Metal2 over the open pins
   of unused spares. Leaving the nets over the spares' cells to the router
   without new global routes released 64 nets and did not converge (270,
   21, 17, 16, 16 and then 520 markers), and leaving only the named net left the
   short in place.
4. So the edit now routes again, with new global routes, every net whose
   base wire covers a pin of a spare in use (``eco/trial/pin_blockers.py``:
   four nets here), and after a round with markers the nets that the
   markers name (here ``net14107``, a Metal2 spacing marker against one of
   the four). Each round ends after eight router iterations.

The final round, from ``make trial-layout``::

    pin_blockers: 4 nets cover pins of the spares in use
    trial_route: 45102 nets held as 710732 special shapes, 20 nets to route
    trial_route: the router left 1 markers
    trial: round 1 left markers, the nets they name are routed again
    trial_route: 45101 nets held as 710701 special shapes, 21 nets to route
    trial_route: 0 router markers
    trial_route: check_antennas returned 0

A round took about eight minutes at six threads beside the other runs, and
the flow's report and GDS five more. The spare report on the result, with
the four spares named as used, passed::

    spare_pclk_02_dff_0: Q on trial_ctrl_2_net_1, CLK on clknet_5_23__leaf_u_apb.config_clk, RESET_B on net12693, SCD on cfg_a_h_sync_end\[8\], D on trial_ctrl_2_next_net_2, SCE on net16495
    SPARES PASS: 61 clusters, 1281 cells, 4 used, every logic cell within 250 um (3 s)

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

``make trial-signoff`` ran with the groups that a metal-only change
decides (``--only``, eight lanes). The function groups were left out:
the locked bench expects CTRL bits 31:2 to read 0 and failed on the
patched RTL in an earlier start of this sign-off (``register 004 reads
00000004, expected 00000000``), and the trial has no bench patch. Grid and
IR drop were left out, since this base's spare supply pins are open (they
failed on the base above), and DRC for its hour of run time::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 4 in .../routing/violations.txt: _01272_ and trial_ctrl_2_net_1 at 564.960 1211.045 um, _19914_ and cfg_a_v_sync_start[8] at 476.160 1146.365 um, ...
    ERROR goals        7 of 9 items passed
            error bench_turnaround_cycles: this run measured no figure bench_turnaround_cycles; ...
    SIGNOFF FAIL rosarno_drx_trial (not signed off): 21 passed; failed: routing, goals; not run: bench, coverage, mutants, gatesim, grid, ir, drc, rebuilt, levels, faults, record

Structure, crossings, placement, macros, power, electrical, constrained,
sdc, exceptions and the other timing groups passed as well. The two goals
in error are the specification's bench figures, which only the bench
measures. Every goal of the trial's own was met:

===================== ========== ==========================================
figure                trial      against
===================== ========== ==========================================
``cells_added``       0          at most 0
``cells_moved``       0          at most 0 (``cells_removed`` and
                                 ``cells_resized`` 0 too)
``nets_rerouted``     21         at most 200: the 16 touched nets and five
                                 that covered spare pins or a marker
``power_mw``          43.360     at most 44.0 (base 43.359)
``setup_slack_ns``    +0.1325    at least 0.078 (base +0.1325)
``hold_slack_ns``     +0.1257    at least 0.024 (base +0.1257)
===================== ========== ==========================================

``frozen`` kept ``base_layers`` (the same cells in the same places, fill
included), pins, pin order and outline. The four spacing errors lie
between new wires and held ones, and the router reported none. This record
first read that as the router checking special wires with fewer rules; the
cause, found later, is that the held copies lacked the router's patches
(The trial with the patches held, below). A further trial ran the router
once more over the design with every wire back in place, so that it would
see and mend them, but it stopped at once on the held nets' global routes
(DRT-0218), which the base's final database keeps for every net but which
no longer reach every pin. That pass is not in the step.

The sign-off above is of the layout routed at six threads
(``TRIAL_THREADS=6``); the further trial routed at eight threads, also
with no router marker in its first pass, and was not signed off.

The scan shift simulation of the trial's netlist, with the chain lengths
of the edit's log and the used spare flop named (``SPARES_USED``), passed
8 of 8 chains (chain 7 at 604 flops, its spare flop between
``u_apb.a_hsync_q[20]`` and ``u_apb.a_vtiming_q[20]``).

What the trial found
~~~~~~~~~~~~~~~~~~~~

The spares can be reached and wired in metal alone: four spares of two
PCLK clusters made a register with its clock, reset, scan splice, next
state and read-back, sign-off proved the patched synthesis equal to the
result, and no cell of the base moved. What went into the plan
(the specification, Spare cells, Using the spares) before any release:

- Untouched wires are held as special wires with their global routes off
  and the stored pin access cleared; 21 of 45,122 nets changed.
- The base routes Metal2 over the open pins of spares, so the nets that
  cover a used pin are routed again (five here).
- New wires broke a spacing rule against held ones that the router did
  not report (four Metal2 errors here). The held copies lacked the router's
  patches; with them held too, run r29's routing check passed (below).

.. image:: r26_trial.png

The picture is the trial's GDS (``klayout -zz -r scripts/layout_picture.py``
with the cluster centres of the spare report as marks): the 61 clusters
in black.

The trial with the patches held (run r29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four errors were read off the trial's final database: each lies 0.17
um from a Metal2 patch of a held net (for example ``_01272_``'s RECT of
0.2 by 0.57 um below its via at 564.96, 1211.70 um, whose lower edge stood
0.17 um above the new wire of ``trial_ctrl_2_net_1``). The router adds such
patches to a wire beside its paths, and the held copies were made from the
paths alone, so the router never saw them; the wires put back afterwards
brought them back. The routing step now reads every net's patches from a
DEF of the block and holds them as well (``eco/trial/trial_route.py``; the
Python API cannot read a patch from the wire itself).

Run r29 is ``make trial-layout TRIAL_THREADS=3`` on this run's final
database (the ECO stage's, as above), from a work tree of commit 2822427
with that change (committed as 22e0b69, which changes nothing else), beside
a release run; three threads, not the pinned six, to leave the
release run its twelve. Its edit used the same four spares and 16 touched
nets, and the router routed 21 nets with every other wire held::

    trial_route: 45101 nets held as 786501 special shapes, 21 nets to route
    trial_route: 0 router markers
    trial_route: check_antennas returned 0

The held shapes grew by 75,800 patches against the first trial. Sign-off
of the trial configuration then ran two subsets (``--only``, three lanes
each)::

    PASS  antenna      1 of 1 items passed, 89 s
    PASS  frozen       4 of 4 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  routing      6 of 6 items passed, 258 s
    PASS  lvs          11 of 11 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1987 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

with setup +0.13255 ns and hold +0.12569 ns. The function groups, grid, IR
drop, goals and the other groups were not run on r29 (the function groups
for the reason above; grid and IR drop since this base's spare supplies are
open). The scan shift was not run again on r29's netlist. The pinned
six-thread layout with the patches held was not run.

Not done
--------

- The sync configuration was not run on this base (its layout ECO was
  stopped). On run r27's base the sync layout ECO ran with the fix that
  keeps the spares' dont_touch (``eco/sync_eco.tcl``): it added three
  repair cells, moved or resized no start cell, and the spare report passed
  on its final database (``SPARES PASS: 61 clusters, 1281 cells, 0 used``).
  It was not signed off.
- The trial's grid and IR drop checks and its function groups were not
  run (above). Its four routing errors were mended in run r29 (above),
  whose DRC passed.
- The trial's ``make trial-layout`` ran at six threads (now its pinned count) and then at eight;
  the eight-thread layout was not signed off.
