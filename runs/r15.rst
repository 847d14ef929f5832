r15: release candidate run
==========================

Run r15 is ``make signoff`` from a clean clone with an empty build folder,
started at commit 61d82a1 with eight threads. It did not run through in one
command:

- During the base's detailed routing the clone was brought to commit
  2ae01c1, which changes only the branch of the SRAM-input slew step that
  splits SRAM pins off behind a buffer of their own. The base's tree step
  did not take that branch (its three lines read "buffered at its inputs"),
  so the base is what 2ae01c1 builds.
- The base (synthesis to GDS) took 52 minutes. The ECO stage, then in two
  rounds, stopped in its first round where the slew step ran on the new
  global routes and the hold repair after it failed with
  ``[ERROR EST-0104] inconsistent parasitics state``.
- The clone was brought to commit 9615e1e (no slew step on the new global
  routes, one ECO round by default), and the rest of ``make signoff`` was run
  by hand, in its order: ``make eco`` (35 minutes) and ``bash
  scripts/signoff.sh`` (``signoff run --record``, 36 minutes, DRC 2,165 s of
  it, then the own checks). While the own checks ran, the clone was brought
  to commit 35e0736, which changes only ``flow/eco.tcl``, which they do not
  read; the stop-restart results name that commit.

So r15 is the layout that commit 9615e1e builds from a clean checkout, but it
is not one uninterrupted command.

.. image:: r15_final.png

Flow
----

Against r13: the trees are balanced by subtree and the SRAM clocks lead by
0.2 ns (specification, clock trees; run record r14), SRAM inputs with slow
edges get buffers, the ECO stage trims the trees' delay chains on the
extracted wires and repairs setup to 0.5 ns there, and its repair on the new
global routes uses 40% margins. The tree step added 705 buffers and read,
on placement estimates at the slow corner, 0.374, 0.331 and 0.349 ns of
skew in CLK_RX, CLK_PIXA and CLK_PIXB; global routing had no overflow and
+0.46 ns at the flow's estimate (r13: +0.32 ns).

The ECO stage, on its extraction scaled as sign-off scales it::

    clock_trim: 63 delay buffers removed from 47 chains
    eco: before repair
    worst slack max -0.146
    worst slack min 0.046
    [INFO RSZ-0038] Inserted 103 buffers in 211 nets.
    macro_inputs: 1 SRAM input nets over 0.476 ns buffered
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco: after repair on the extracted wires
    worst slack max 0.246
    worst slack min 0.100
    eco: wires of 44279 nets removed
    [INFO RSZ-0036] Found 210 capacitance violations.
    [INFO RSZ-0038] Inserted 223 buffers in 233 nets.
    [INFO RSZ-0032] Inserted 56 hold buffers.
    eco: after repair
    worst slack max -0.223
    worst slack min 0.042

The repair on the new global routes at 40% margins added 223 buffers, and
with the reroute setup fell from +0.246 to -0.223 ns in the stage's own
timing (r13, at 30%: 78 buffers, +0.118 to -0.154 ns). The margins are back
at 30% since, with a second repair pass.

Sign-off
--------

The verdict is SIGNOFF FAIL, because the clocks group fails on a pending
row that no longer matches anything::

    OPEN  electrical   17 of 19 items passed, 167 s
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_parser.hdr_first_a[6]$_DFFE_PN0P_/Q 313.4 fF (at most 300), wire16987/X 302.4 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst u_parser.hdr_first_a[6]$_DFFE_PN0P_/Q 313.4 fF (at most 300), wire16987/X 302.4 fF (at most 300)
    OPEN  slack        35 of 36 items passed, 170 s
            fail setup/func/slow_1p08V_125C: -0.14647 ns (at least 0), u_sched.u_pick_b.pick_position_q[4]$_DFFE_PN0P_/Q to u_sched.phy_tx_data[12]$_DFF_PN0_/D; 2 of 10061 endpoints miss, by 0.1826 ns in all
    FAIL  clocks       16 of 17 items passed, 329 s
            fail pending/port_skew/*: nothing fails under the pending row rosarno_drx:clocks:port_skew/*: remove the row
    PASS  drc          3 of 3 items passed, 2165 s
    SIGNOFF FAIL rosarno_drx (not signed off): 25 passed; failed: clocks; open: slack, electrical

(the pending reasons that the lines carried, r13's, are left out here.) The
pixel port skew that r13 missed is met (0.110 ns at most against the
clock's mean), and its row is removed; with it the verdict of this layout is
SIGNOFF OPEN on slack and electrical. The slew at FIFO B0's write enables is
met. Against r13, by class:

====================================== ================= =================
sign-off item                          r13               r15
====================================== ================= =================
setup, func, slow (ns)                 -0.031            -0.146
endpoints missing setup                1                 2
setup, typical and fast (ns)           +2.065, +3.025    +2.158, +3.063
hold, fast, typical, slow (ns)         +0.090, +0.142,   +0.042, +0.128,
                                       +0.168            +0.270
pins over slew, slow                   4 (FIFO B0)       0
pins over capacitance, slow            3 (337 fF)        3 (313 fF)
pins over capacitance, typical         1                 0
pixel port skew (ns)                   0.587 and 0.703   met (0.110 worst)
clock pins over 150 ps, typical        0 (56.7 ps)       0 (56.6 ps)
DRC, LVS                               pass, pass        pass, pass
static IR drop, worst rail             0.17% (2.0 mV)    0.18% (2.2 mV)
power, workload (mW)                   50.7              52.6
cell area (um2)                        737,115           743,599
====================================== ================= =================

Power rose by 1.9 mW; the clock network takes 23.2 mW of the 52.6 mW, with
the tree step's delay chains in it.

The tree step balances on placement estimates with chains of
``sg13g2_buf_1``, and the ECO stage trims them on the extracted wires (63
buffers here). A chain's delay moves with the corner more than that of a
branch whose delay lies mostly in its wires.

The two setup misses start at the scheduler's stream B picker, which lies
between the FIFO pillars (run record r14), and end at the uplink output
registers by the PHY pins. The three capacitance misses are long nets that
the ECO stage judged on its new global routes.

Own checks
----------

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  pass: CLK_RX 1.968 to 2.411 ns (skew 0.443),
                                CLK_PIXA skew 0.354, CLK_PIXB 0.278, PCLK 0.205,
                                CLK_REF 0.006 at slow; at fast 0.201, 0.131,
                                0.140, 0.089, 0.006
clock span across the pillars   pass
TopMetal2 spacing, feed points  pass
layout checks with doctored     21 of 21 as expected
inputs
stop-restart on the netlist     64 of 64
four-state, scan shift          pass, 8 of 8 chains
=============================== ==================================================

``make signoff`` as resumed (scripts/signoff.sh) therefore ends with 3
passed and 1 failed, the failure being the sign-off verdict above.

``make handoff RUN=r15`` built 18 views from this database and read all of
them back (14 of 14 checks; manifest ``runs/r15_handoff_manifest.tsv``), and
``make integration-figures RUN=r15`` wrote the tables of the integration
notes. With this commit's pending list, sign-off's timing groups alone
(``--only timing``) on this layout read clocks PASS and slack and electrical
OPEN on the two rows.

Second ECO round, trial
-----------------------

A second round on r15's result (``make eco-round ECO_FROM=eco
ECO_VARIANT=eco2``, at commit 35e0736: 30% margins on the new global routes
and a second repair pass) read::

    eco: before repair
    worst slack max -0.223
    eco: after repair on the extracted wires
    worst slack max 0.240
    worst slack min 0.103
    [INFO RSZ-0038] Inserted 17 buffers in 19 nets.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: after repair
    worst slack max -0.220
    worst slack min 0.047
    tns max -2.141

Sign-off's timing groups alone on that database agree::

    OPEN  electrical   17 of 19 items passed, 109 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout17343/X 329.5 fF (at most 300), u_rsdec.u_delay.u_macro/B_DOUT[12] 65.08 fF (at most 64)
    OPEN  slack        35 of 36 items passed, 109 s
            fail setup/func/slow_1p08V_125C: -0.21982 ns (at least 0), u_sched.u_pick_a.skip_near_q[28]$_DFF_PN0_/Q to u_sched.u_pick_b.skip_near_q[31]$_DFF_PN0_/D; 17 of 10061 endpoints miss, by 2.141 ns in all
    PASS  clocks       16 of 16 items passed, 181 s

So the second round adds few buffers on the new global routes (17, against
223 in the first round at 40%), and its reroute alone still takes setup from
+0.240 to -0.220 ns. The repair on the extracted wires does not survive a
full reroute, whatever the margins; and both rounds end on the scheduler's
two pickers, which the placement guide leaves out (picker B between the
pillars). The next attempt is the scheduler in the guided group, so that
the base comes to the ECO stage with setup met on the extracted wires. This
layout is not the release; r15's first-round layout is.

Run r16 met setup without that change, and the scheduler has stayed out of
the guided group since. Its stream B picker is still placed between the
pillars.
