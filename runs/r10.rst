r09 and r10: balanced scan, ECO stage
=====================================

Both runs start from the same new base: the RTL of r08 with the eight scan
chains balanced through four lockup latches, the trunk nets renamed, and
Metal5 at full global-route capacity. The base routed without overflow and
reached zero router violations in the fourth iteration again. The ECO stage
(``make eco``) then repairs the routed database in a variant of its own.

r09 ran the first version of the ECO stage, which repaired without wire
estimates (OpenROAD fell back to wire-load models, EST-0027) and wrote the
database after the final extraction, which drops the router's patches. It
still cured the names and the port buffers, so rtl, equiv, structure,
crossings, gatesim, power and ir pass from r09 on, but the patches cost 9,513
router markers and 40,541 Min-area DRC markers (M2.d, M3.d, M4.d).

r10 runs the second version. It removes every signal wire, routes globally
again, repairs with the global-route estimate (30% slew and capacitance
margins, 0.15 ns setup, 0.1 ns hold, 240 buffers for slew and capacitance,
144 for hold), splits ``clknet_0_clk_ref`` (16 loads), buffers the 16 scan
ports, and routes in detail again with three antenna rounds (220, then 0
violations). The stage takes about 50 minutes on eight threads.

================================= ============ ============ ============
sign-off item                     r08          r09          r10
================================= ============ ============ ============
setup, func, slow (ns)            -1.325       -0.518       -0.696
endpoints missing setup           88           71           37
setup TNS, func, slow (ns)        -22.1        -13.45       -11.4
hold, worst of all corners (ns)   -0.077       -0.149       -0.088
pins over slew / capacitance      45 / 77      28 / 35      0 / 7
clock pins over 150 ps (typical)  10           10           11
router markers, DRC               0, pass      9,513, fail  0, pass
static IR drop                    not run      0.29%        0.30%
================================= ============ ============ ============

The remaining setup misses are in CLK_RX, from the parser into tracker A's
slot banks and busy timers (worst -0.696 ns, ``u_parser.body_seq_q[1]`` to
``u_track_a.busy_timer_q[0]``). The tracker A logic sits on both sides of
FIFO A1, so such paths carry nets of 300 to 380 fF across the pillar on
Metal5, and a hold buffer that the repair placed before the route adds
0.65 ns to the worst one. The global routes estimate those nets about 25% low
(0.17 pF against 0.23 pF extracted on four sample nets), so each repair before
detailed routing leaves them short. The fix lies in placement: keep each
tracker's logic on one side of the pillar (a region for tracker A west of
FIFO A1), which is the next run.

The hold misses are two FIFO A3 data inputs (``A_DIN[25]`` worst, -88 ps at
the slow corner), whose macro hold time is about 0.9 ns. The seven pins over
capacitance are tracker slot ``received`` flops driving across the pillar
(335 fF worst against 300). The eleven clock pins over 150 ps of slew at
typical (271 ps worst at ``u_track_a.start_slot[2]``) hang on one tree net,
``clknet_6_47_0``, whose buffer stands west of FIFO A1 at x = 956 um while its
five leaf buffers and one flop sit east of it at x = 1,381 to 1,429 um. The
ECO's repair leaves clock nets alone, so this, too, waits for the placement
fix.

The project's own checks on the r10 layout all pass: the floorplan targets
(52.1% at the start, 1.602:1, pin sides and PHY order, macro orientation,
routing layers, scan balance within one flop), CLK_RX insertion 2.075 to
2.480 ns at slow and 0.957 to 1.239 ns at fast with skew 0.405 and 0.282 ns
(every domain within 0.6 ns), TopMetal2 spacing with the chip's straps (no
violation, closest lines 80 um apart), the feed points, and the scan shift,
four-state and stop-restart (64 of 64) simulations on the final netlist.

.. image:: r10_final.png
