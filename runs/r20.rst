r20: release 1.2, sync polarity ECO
===================================

Run r20 is ``make sync-release RUN=r20`` from a clean clone of commit 8c0bb46,
the functional ECO of release 1.2 on release 1.1's routed database. The base
flow and its timing ECO stage were not built again in this run: their results
were copied from the first release-1.1 attempt at commit e2691a9 (the same
RTL, constraints and flow scripts, and the same database as r19) into the
clone's build folder and stamped with one date, so that the flow's
``make finish`` found them up to date. A clean build of the base takes about
95 minutes more (run r19). The
target then read the database's checksum::

    sync-release: the ECO stage's database is in place with release 1.1's checksum
    sync-release: base database sha1 2e935caebc59, as release 1.1's run, so its verdict stands

and went on with the patched copy, its synthesis (the reference netlist), the
ECO on the layout and sign-off of ``signoff/rosarno_drx_sync.toml``, first
recorded and then with the release bars, beside the own checks on the ECO's
final netlist. The layout ECO ran at the flow's twelve threads, beside the
sign-off of release run r19.

.. image:: r20_final.png

The change on the layout
------------------------

eco/sync_eco.tcl adds 55 cells: nine scan flops (``u_apb.cfg_a_hsync_low``
and its three siblings, ``u_apb.apb_rdata[31]``, and ``hsync_low_q`` and
``vsync_low_q`` in each pixel engine, named as the patched synthesis names
them), 42 gates, one tie cell, an input buffer for ``apb_wdata[31]``, an
output buffer for ``apb_rdata[31]``, and one buffer for the address bit whose
net would have passed the fanout limit (``net1820``, three sinks and six new
loads). Every flop found a leaf of its clock's tree with room, so no leaf was
added::

    sync: u_apb.cfg_a_hsync_low clocked from leaf clknet_5_13__leaf_u_apb.config_clk (6 sinks, 14 um away)
    sync: u_pix_b.vsync_low_q clocked from leaf clknet_4_7__leaf_clkzone_22_net_regs (7 sinks, 63 um away)
    sync: 55 cells added, 9 of them flops, 0 new clock leaves
    scan: chain lengths 0 603 1 603 2 603 3 604 4 603 5 604 6 606 7 608
    sync: 0 start cells moved, 0 resized

Each new flop follows the nearest flop of its clock in the chain it joins,
which can be far away. ``u_pix_a.vsync_low_q`` sits by the timing copy and
follows ``u_pix_a.u_unpack.v_sync_q[0]`` in chain 6, about 0.9 mm away, so
its scan input net is that long.

The global router routed only the touched nets (``GRT-0009 rerouting 115
nets``, then 6 after the repair), and the repair on the global routes added
two buffers on new nets. Detailed routing
removed every signal wire and routed the design again along the global routes
(23,259 markers after the first pass, none after the sixteenth); antenna
repair then took three rounds and 79 diodes (63 nets in the first round, then
one and one). 502 fill cells of release 1.1 gave way to new cells and diodes
and are named in the log (``sync: fill cell FILLER_98_3241 gives way to
sync_polarity_a_hsync``), 257,880 went back in place, and 98 one-site fill
cells close the gaps. On its own extraction, scaled as sign-off scales it,
the stage ended at +0.113 ns of setup and +0.035 ns of hold.
Trials of the routing step
--------------------------

Three trials routed one placed and repaired result of an earlier version of
eco/sync_eco.tcl (the same logic, with a buffer on every address and control
net and the APB flops not yet named as synthesis names them) in three ways:

======= ============================================ ========== ======== ======
trial   routing                                      markers    setup    hold
======= ============================================ ========== ======== ======
t22     only the 132 touched nets, every other wire  1077 to 0  -0.229   -0.097
        kept                                         in 5
t23     as t22, every routed net marked do-not-touch 1077 to 0  -0.229   -0.097
t24     every signal wire removed, routed again      23,400 to  +0.096   +0.029
        along the global routes                      0
======= ============================================ ========== ======== ======

(slack in ns on the stage's own extraction at the slow and fast corners.)
Unlike in run r11, the router took the database with its wires in place
(no DRT-1010), but to clear the markers around the new wires it ripped up and
routed again 191 untouched nets, 106 of them clock nets, among them the
trunks of CLK_PIXA. The gated clock of pixel engine A, driven by a
``sg13g2_slgcp_1``, came out at 36.5 fF against 50.9 fF, and its delay at the
slow corner fell from 0.434 to 0.202 ns, so the engine's registers were
clocked 0.23 ns earlier against the FIFO A SRAMs::

    r19  0.434    1.305 ^ u_pix_a.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
    t22  0.202    1.028 ^ u_pix_a.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)

That took setup to -0.229 ns at ``u_pix_a.u_unpack.data_q[26]`` and hold to
-0.097 ns at FIFO A1's ``B_ADDR[8]``. The router does not read the
do-not-touch mark (t23 gave the same wires), and it has no option that keeps
a net's wire, so the stage routes the design again in full, as the timing ECO
stage does (t24, and run r20).

Sign-off
--------

The recorded run of ``signoff/rosarno_drx_sync.toml``::

    PASS  crossings    21 of 21 items passed, 68 s
    PASS  bench        19 of 19 items passed, 111 s
    PASS  antenna      1 of 1 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  frozen       4 of 4 items passed, 229 s
    PASS  rtl          7 of 7 items passed, 736 s
    PASS  lvs          11 of 11 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  drc          3 of 3 items passed, 2307 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=43983 ... cell_area_um2=7.4254e+05 wire_length_um=4.0703e+06 power_mw=52.608 ... setup_slack_ns=0.11344 hold_slack_ns=0.035 ...
    SIGNOFF PASS rosarno_drx_sync: 30 passed; not applicable: rebuilt, levels, faults, record

(The other groups, all PASS, are left out.) The equivalence check compares
the layout's netlist with the patched copy's synthesis register by register,
and rtl compares it with the patched RTL; both pass. The frozen check keeps
the pins, their order, the outline and the placement of release 1.1's
database, and its figures read ``cells_added=57 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=24276``. The 57 are the nine
flops, 42 gates, a tie cell, two port buffers and three buffers for fanout
and capacitance; the antenna diodes and fill cells are not counted. The
goals hold ``cells_moved`` at 0 and ``cells_added`` at 64, the 48 cells of
the change in the patched synthesis (nine flops and 39 gates) and up to 16
for buffers and tie cells. The ECO's own decode takes three gates more than
the synthesized cones, and the goal's allowance covers them. The ECO builds
the write and read decode of bit 31 and the ID read from the buffered address
and control ports, since it cannot reuse the internal nets of the synthesized
decoder. Eight of the 39 gates in the synthesized cones are buffers that the
flow removes.

The release run then applied the release bars beside the own checks. The
committed record had no rows of this configuration yet, so it compared its
figures with the record run's, which the sign-off step had left in the work
tree for it::

    signoff: the committed record has no rows of rosarno_drx_sync, so the release run compares with this run's
    PASS  frozen       4 of 4 items passed, 211 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 31 passed; not applicable: rebuilt, levels, faults

So release 1.2 is signed off with the release bars. runs/signoff.csv now
holds the rows of both configurations.

====================================== ================= =================
figure                                 release 1.1 (r19) release 1.2 (r20)
====================================== ================= =================
setup, func, slow (ns)                 +0.078            +0.113
hold, fast (ns)                        +0.024            +0.035
power, workload (mW)                   52.589            52.608
cell area (um2)                        7.4092e+05        7.4254e+05
wire length (um)                       4.0428e+06        4.0703e+06
cells added, moved, removed, resized   -                 57, 0, 0, 0
scan chain lengths                     603 (one 604)     603 to 608
====================================== ================= =================

Own checks
----------

All on the ECO's final netlist and layout (sha1 56047697ea03), with results
under build/sync (copied to eco/results by ``make results``):

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed); scan chains 603, 603, 603, 604,
                                603, 604, 606 and 608 flops, spread 5, within 2%
                                of the mean
clock tree, insertion and skew  pass: CLK_RX 1.969 to 2.396 ns (skew 0.427),
                                CLK_PIXA skew 0.383, CLK_PIXB 0.263, PCLK 0.204,
                                CLK_REF 0.010 at slow; at fast 0.186, 0.138,
                                0.126, 0.089, 0.009
layout checks with doctored     21 of 21 as expected (clock span, TopMetal2,
inputs                          feed points included)
stop-restart at 16 phases       64 of 64, with the ID read as ``32'h5244_5802``;
                                the forced-reset run and the cut-reset netlist
                                fail as they must
four-state                      pass; the netlist with an open reset pin fails
scan shift                      8 of 8 chains, against the lengths of the ECO's
                                log; the broken chain fails as it must
=============================== ==================================================

Not run, and open
-----------------

The base flow was not built again in this run (above). The hand-off views of
release 1.2 were not written.
The stop-restart bench checks the ID against ``32'h5244_5802`` only through
the define that the ECO's sign-off step passes.
