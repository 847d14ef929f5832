r18: margins for the ECO stage's routing
========================================

Run r18 is ``make signoff`` in one command from a clean clone with an empty
build folder, at commit 500809e, with twelve threads (the flow's pinned count
since that commit; the machine has 15 cores, and only a two-thread scan of
trial t21's base ran beside it, in its first minutes). It ran through without a stop: base 49
minutes (00:04 to 00:53), ECO stage 29 minutes and its report and GDS 5,
then ``signoff run --record`` and the own checks.

.. image:: r18_final.png

What changed against r17
------------------------

r17 missed on one SRAM output (``B_DOUT[12]`` of the delay buffer, 65.08 fF
against 64), a net that the ECO stage did not change and whose wire the
stage's detailed routing made 14% heavier. The stage now leaves room for that
routing before it (flow/cap_split.tcl, flow/eco.tcl):

- every SRAM output above 70% of its Liberty limit on the extracted wires is
  split by a buffer halfway to its far loads, with an antenna diode at the new
  gate;
- every standard cell that drives a net above 70% of a capacitance or slew
  limit (the slow corner's wires read once more with their capacitance
  divided by 0.7) takes the next drive strength of its family;
- the repair on the global routes keeps 40% of the capacitance limit free
  (it was 30%).

The base is r17's to the byte, although r17 ran with eight threads: the
base's final netlist and DEF have the same checksums, and the ECO stage's
first figures (358 diodes nudged, setup -0.146 ns and tns -1.535 ns before
repair, hold +0.046) match r17's and the trials'.

The stage's own lines::

    cap_split: 276 drivers upsized, 210 near their limit left as they are
    cap_split: 30 of 224 SRAM outputs above 70% of their limits
    cap_split: 30 nets split
    eco: 46908 cells locked during legalization
    eco: after repair on the extracted wires
    worst slack max 0.191
    worst slack min 0.100
    [INFO GRT-0009] rerouting 871 nets.
    eco: on the global routes
    worst slack max 0.427
    worst slack min 0.039
    [INFO RSZ-0038] Inserted 91 buffers in 100 nets.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    [INFO GRT-0009] rerouting 204 nets.
    eco: after repair on the global routes
    worst slack max 0.427
    worst slack min 0.085
    [INFO GRT-0012] Found 125 antenna violations.    (then 13, then 0)
    eco: after repair
    worst slack max 0.078
    worst slack min 0.024
    tns max 0.000

The upsized cells: 254 scan flops (``sg13g2_sdfrbpq_1`` to ``_2``), 11
buffers, 8 ``a21oi``, 2 ``nand2`` and 1 ``nor3``. After routing the stage's
own timer reported no pin over a capacitance or slew limit; it still lists
three drivers over the fanout limit of 8, which sign-off counts without the
antenna diodes and passes.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  crossings    21 of 21 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  bench        19 of 19 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 208 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  lvs          11 of 11 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  drc          3 of 3 items passed, 2390 s
    figures: ... setup_slack_ns=0.077853 hold_slack_ns=0.02369 ...
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(The lines of the other groups, all PASS, are left out here: size,
structure, placement, equiv, grid, parasitics, corners, coverage,
constrained, exceptions, sdc, macros, gatesim, routing, power, rtl and
goals.) The pending list was empty.

====================================== ================= =================
sign-off item                          r17               r18
====================================== ================= =================
setup, func, slow (ns)                 +0.172            +0.078
setup, typical and fast (ns)           +2.165, +3.072    +2.171, +3.075
setup, shift, slow (ns)                +10.049           +9.949
hold, fast, typical, slow (ns)         +0.076, +0.111,   +0.024, +0.094,
                                       +0.180            +0.210
pins over slew                         0                 0
pins over capacitance, slow            1 (65.08 fF,      0 (worst 47.75 fF
                                       limit 64)         of 64, an SRAM
                                                         output)
worst slew, slow (ns)                  2.322 of 2.507    2.342 of 2.507
port skew, worst (ns)                  0.108             0.107
clock pins over 150 ps, typical        0 (57.0 ps)       0 (63.2 ps)
DRC, LVS                               pass, pass        pass, pass
static IR drop, worst rail             0.18% (2.2 mV)    0.18% (2.2 mV)
power, workload (mW)                   52.5              52.6
cell area (um2)                        739,822           740,919
wire length (um)                       4,047,838         4,042,754
====================================== ================= =================

Worst paths: setup at the slow corner +0.078 ns, FIFO A3's ``B_DOUT[26]`` to
``u_pix_a.u_unpack.data_q[26]`` (the same endpoint as in r17; that SRAM
output is now split); output setup +0.556 ns at ``phy_tx_data[3]``; hold at
the fast corner +0.024 ns, ``u_pix_a.u_fetch.rd_addr[8]`` to FIFO A1's
``B_ADDR[8]``.

Setup and hold both lost margin against r17 (0.094 ns of setup, 0.052 ns of
hold at the fast corner) and still pass. The worst hold path ends at an SRAM
address input; which of the stage's changes moved it was not read.

Own checks
----------

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  pass: CLK_RX 1.973 to 2.399 ns (skew 0.427),
                                CLK_PIXA skew 0.374, CLK_PIXB 0.273, PCLK 0.205,
                                CLK_REF 0.010 at slow; at fast 0.187, 0.138,
                                0.138, 0.089, 0.008
clock span across the pillars   pass
TopMetal2 spacing, feed points  pass
layout checks with doctored     21 of 21 as expected
inputs
stop-restart on the netlist     64 of 64
four-state, scan shift          pass, 8 of 8 chains
=============================== ==================================================

``make signoff`` ended with ``make signoff: 4 passed, 0 failed``.


Trials before this run
----------------------

Three trials ran the ECO stage alone (``make eco-round ECO_FROM=base
ECO_VARIANT=eco NUM_CORES=8``) on r17's base, each from a clone of the
commit named, and then ``signoff run --only electrical`` (and ``slack`` for
the third) on its result. Each trial's routing differs from the others', so
each shows one draw of how much the detailed routing moves the wires.

**t19, commit 622719e: SRAM outputs above 70% of their limit are split.**
In r17 the wires of the 133 SRAM read data nets that the stage left alone
came out between 0.69 and 1.48 times their base figures. The step split 30 of
the 224 SRAM outputs (``u_fifo_a.g_bank[3]`` ``B_DOUT[26]`` read 60.9 fF of 64
before it), each with an antenna diode at the new buffer::

    cap_split: u_rsdec.u_delay.u_macro/B_DOUT[12] carries 57.6 fF, above 70% of its 64.0 fF limit
    cap_split: 30 of 224 SRAM outputs above 70% of their limits
    cap_split: 47 nets split
    eco: after repair on the extracted wires
    worst slack max 0.191
    eco: after repair
    worst slack max 0.221
    worst slack min 0.060
    max capacitance
    u_track_a.g_bank[1].g_slot[5].u_slot.received$_DFFE_PN0P_/Q    0.30    0.30   -0.00 (VIOLATED)

Sign-off: every SRAM output passed (the worst, FIFO A3's ``B_DOUT[25]``, read
44.85 fF at the typical corner), but a scan flop's output failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_track_a.g_bank[1].g_slot[5].u_slot.received$_DFFE_PN0P_/Q 302.8 fF (at most 300)

That net was below the limit on the extracted wires and grew in the routing.
Across r17's base and ECO results, the 14,052 nets of more than 10 fF whose
pins the stage did not change kept their capacitance to within a ratio of
1.12 in nine cases of ten and 1.30 in 99 of 100; nets of more than 0.2 pF
(163) stayed within 1.25.

**t20, commit feec782: drivers above 75% of their capacitance or slew limit
take the next drive strength.** The slow corner's wires are read once more
with their capacitance divided by 0.75, and each standard cell that then
reads over a limit (or drives an input that does) is swapped for the next
size of its family (``sg13g2_sdfrbpq_1``, 0.3 pF, to ``sg13g2_sdfrbpq_2``, 0.6
pF)::

    cap_split: 202 drivers upsized, 100 near their limit left as they are
    cap_split: 30 nets split
    eco: after repair
    worst slack max 0.156
    worst slack min 0.037
    max capacitance
    u_track_b.advance[7]$_DFF_PN0_/Q        0.30    0.30   -0.00 (VIOLATED)

Sign-off: ``u_track_b.advance[7]`` Q at 303.2 fF against 300. On the
extracted wires it read about 74% of its limit, just under the margin; in
the routing it gained an antenna diode (``ANTENNA_703``) and its wire grew
from 188.5 to 260.3 fF (1.38 times) before the slow corner's scaling.

**t21, commit e65a3cf: the same at 60%.**::

    cap_split: 503 drivers upsized, 648 near their limit left as they are
    eco: after repair on the global routes
    worst slack max 0.437
    eco: after repair
    worst slack max -0.024
    max capacitance
    fanout17020/X                           0.30    0.31   -0.00 (VIOLATED)

Sign-off read setup -0.0236 ns at the slow corner
(``u_rsdec.u_key_equation.locator[32]`` to
``u_rsdec.u_root_count.flags_q[17]``, 2 of 10,061 endpoints) and
``fanout17020/X`` at 306.9 fF. That buffer was placed by the stage's repair on
the global routes, after the upsizing step, with a 30% margin on the global
route's estimate. The path that missed setup was not read further. The
count of drivers "left as they are" counts pins, and a driver already
upsized is counted again at each further pin that reads over a limit. A scan
of the pins near a limit at a 30% margin on the same base (the stage's
script up to that step, with a listing by driver family added) found 259
scan flop outputs and their 131 loads, 23 SRAM outputs, which the split step
takes, and families with no larger size in the library: ``sg13g2_a221oi_1``
(15 drivers, among them those of ``u_track_b.pending``), ``sg13g2_nand3_1``
and ``sg13g2_o21ai_1``.

So a margin on the extracted wires does not protect the nets that the repair
on the global routes makes afterwards, and too wide a margin moves enough
cells to cost setup. Commit 500809e, which this run built, takes 70% for the
upsizing and leaves 40% of the capacitance limit free in the repair on the
global routes.

What the margins do not cover
-----------------------------

The ECO stage routes every net again in detail, so a net's wire changes by
chance. Across r17's base and ECO results most unchanged nets stayed within
the ratios above, but single nets grew by up to 1.89 times, and in each of
the three trials one net ended just over its capacitance limit. A margin
lowers the odds of such a miss but does not rule one out, and a routed
database cannot be repaired without routing it again (run record r11). A
rebuild on another machine or at another thread count is therefore a new
draw and has to be signed off again.

The split and upsizing steps run after the repair on the extracted wires.
They read the nets that the repair has just buffered with the parasitics of
the whole net as extracted, so they act on some nets that are not near a
limit (run record r17). A split buffer goes to the midpoint of the driver
and the far loads without regard to timing. The steps read the slow corner's
parasitics once more, which warns with STA-1650 and STA-1651 about the nets
that the stage's clock trim removed.

Hand-off
--------

``make handoff RUN=r18`` (with sign-off's parasitics folder given for the
value-by-value SPEF comparison) built the hand-off views from this database
and read all of them back: 14 of 14 checks (manifest
``runs/r18_handoff_manifest.tsv``; its work-tree column reads "modified"
because the clone then held the test results and figures that the run's own
checks had just written). ``make integration-figures RUN=r18`` wrote
doc/integration_figures.rst.
