r16: incremental ECO stage
==========================

Run r16 is ``make signoff`` in one command from a clean clone with an empty
build folder, at commit 0fb1277, with eight threads, on a new machine (no
build results of earlier runs were left). It ran through without a stop:

- base, synthesis to GDS: 75 minutes (15:40 to 16:56; the test command ran
  beside it for its first 24 minutes);
- ECO stage, one round: 52 minutes, detailed routing 30 of them;
- ``signoff run --record``: 2,399 s, DRC 2,394 s of it;
- the own checks: 8 minutes.

``make signoff`` ended with 3 passed and 1 failed, the failure being the
sign-off verdict below.

.. image:: r16_final.png

What changed against r15
------------------------

Only the ECO stage (flow/eco.tcl). Between r15's base (commit 2ae01c1) and
0fb1277 the commits change the ECO stage, its make target, documents and
records, and no file that the base reads; the ECO stage's first figures
repeat r15's to the digit (before repair -0.146 ns and +0.046 ns, 63 delay
buffers trimmed, 103 buffers inserted in 211 nets).

In r15 the stage destroyed every wire after its repair on the extracted
wires and routed the design globally from scratch. The new global routes
lost that repair: +0.246 ns on the extracted wires, -0.223 ns after the
reroute (run record r15). Now the stage:

1. loads the global routes that the base's database keeps
   (``global_route -start_incremental`` before the first edit, and
   ``grt::have_routes`` after it; without that call the routes were empty
   later, "rerouting 0 nets", in a trial on r15's base);
2. moves each antenna diode whose pin lies outside its net's global routes
   and puts it back, so that those nets are routed again (the base's routes
   predate the diodes that its detailed router added; in a trial without
   this, ``repair_design`` on the global routes stopped with RSZ-0074,
   "found route to 4 pins, expected 5");
3. locks every cell that is still where it was routed, with its master,
   around ``detailed_placement``, so that only new and resized cells move;
4. after each repair lets ``global_route -end_incremental`` route only the
   nets that changed, destroys every signal wire, and routes in detail along
   the global routes.

The stage's own lines, on its extraction scaled as sign-off scales it::

    eco: 358 antenna diodes outside their nets' global routes
    clock_trim: 63 delay buffers removed from 47 chains
    eco: before repair
    worst slack max -0.146
    worst slack min 0.046
    tns max -1.535
    eco: 16 ports buffered
    [INFO RSZ-0036] Found 171 capacitance violations.
    [INFO RSZ-0038] Inserted 103 buffers in 211 nets.
    macro_inputs: 1 SRAM input nets over 0.476 ns buffered
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco: 47179 cells locked during legalization
    eco: after repair on the extracted wires
    worst slack max 0.246
    worst slack min 0.100
    [INFO GRT-0009] rerouting 422 nets.
    eco: wires of 43520 nets removed
    eco: on the global routes
    worst slack max 0.353
    worst slack min 0.039
    [INFO RSZ-0036] Found 91 capacitance violations.
    [INFO RSZ-0038] Inserted 92 buffers in 100 nets.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco: 3 clock nets split
    eco: 47179 cells locked during legalization
    [INFO GRT-0009] rerouting 205 nets.
    eco: after repair on the global routes
    worst slack max 0.353
    worst slack min 0.085
    eco: 44566 nets with guides for the detailed router
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 115 net violations.    (then 3, then 0)
    eco: after repair
    worst slack max 0.054
    worst slack min 0.075
    tns max 0.000

The detailed router routed every net along its guides to no violation, and
the antenna loop ended at zero in its third round. The repair on the
extracted wires held: setup stayed positive at every step (r15: -0.223 ns
after its reroute). Every ``repair_design`` and ``repair_timing`` call on the
extracted wires printed EST-0027 ("no estimated parasitics. Using wire load
models."): the nets that the repair makes have no extracted wires and no
estimate until they are routed, which is why the stage repairs them once more
on the global routes.

Sign-off
--------

::

    OPEN  electrical   17 of 19 items passed, 220 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rsdec.buffer_data_q[3]$_DFFE_PN0P_/Q 310.5 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_rsdec.buffer_data_q[3]$_DFFE_PN0P_/Q 310.5 fF (at most 300)
    FAIL  slack        36 of 37 items passed, 243 s
            fail pending/setup/*: nothing fails under the pending row rosarno_drx:slack:setup/*: remove the row
    PASS  drc          3 of 3 items passed, 2394 s
    SIGNOFF FAIL rosarno_drx (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

(the pending reason that the electrical lines carried, r15's, is left out
here.) Setup is met at every corner and in both modes, so the pending setup
row no longer matches anything, and sign-off fails on it. Every other group
passed, DRC and LVS among them. Against r15, by class:

====================================== ================= =================
sign-off item                          r15               r16
====================================== ================= =================
setup, func, slow (ns)                 -0.146            +0.130
endpoints missing setup                2                 0
setup, typical and fast (ns)           +2.158, +3.063    +2.136, +3.056
setup, shift, slow (ns)                +10.062           +10.018
hold, fast, typical, slow (ns)         +0.042, +0.128,   +0.075, +0.104,
                                       +0.270            +0.163
pins over slew                         0                 0
pins over capacitance, slow            3 (313 fF)        1 (310.5 fF)
port skew, worst (ns)                  0.110             0.110
clock pins over 150 ps, typical        0 (56.6 ps)       0 (57.7 ps)
DRC, LVS                               pass, pass        pass, pass
static IR drop, worst rail             0.18% (2.2 mV)    0.18% (2.2 mV)
power, workload (mW)                   52.6              52.5
cell area (um2)                        743,599           739,638
wire length (um)                       4,049,340         4,051,172
====================================== ================= =================

Worst paths at sign-off:

- setup, slow: +0.130 ns, FIFO A3's read data ``B_DOUT[26]`` to
  ``u_pix_a.u_unpack.data_q[26]``; output setup +0.491 ns at
  ``phy_tx_data[3]``. The pickers' paths that failed in r15 are no longer
  the worst.
- hold, fast: +0.075 ns, ``u_parser.wr_data_a[14]`` to FIFO B1's
  ``A_DIN[14]``, the SRAM's hold.

The capacitance miss
--------------------

``u_rsdec.buffer_data_q[3]`` drives two gates beside it and, through a scan
connection, ``u_track_b.advance[7]`` 581 um away with an antenna diode. The
stage's own check listed it at 0.31 pF before its repair and again at the
end. Its extracted wire is the same in the base and in the final layout
(0.2668 pF in both SPEFs before scaling), so the incremental routing kept it
as it was; and ``repair_design`` with a 20% margin left it alone, since it
judges a wire by its own estimate from the pins, which reads this route low.
In r15 the full reroute had routed this net anew, and the repair on the new
global routes had fixed it.

Commit 1a33233 (flow/cap_split.tcl) gives each driver that the timer still
reports over its capacitance limit after the repair a buffer halfway to its
far loads. A trial on r16's final database (its extraction, then the step,
then the incremental global router) read::

    cap_split: u_rsdec.buffer_data_q[3]$_DFFE_PN0P_/Q, 2 of 4 loads up to 581 um away, buffered at (522.5, 662.7)
    cap_split: 1 nets split
    [INFO GRT-0009] rerouting 2 nets.

with 70 fF on the new net at the global-route estimate. That trial did not
route in detail; the next run judges the step.

Own checks
----------

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  pass: CLK_RX 1.976 to 2.402 ns (skew 0.426),
                                CLK_PIXA skew 0.382, CLK_PIXB 0.271, PCLK 0.205,
                                CLK_REF 0.007 at slow; at fast 0.186, 0.139,
                                0.137, 0.089, 0.006
clock span across the pillars   pass
TopMetal2 spacing, feed points  pass
layout checks with doctored     21 of 21 as expected
inputs
stop-restart on the netlist     64 of 64
four-state, scan shift          pass, 8 of 8 chains
=============================== ==================================================
