r17: capacitance split in the ECO stage
=======================================

Run r17 is ``make signoff`` in one command from a clean clone with an empty
build folder, at commit 1a33233, with eight threads. It ran through without a
stop: base 64 minutes (18:34 to 19:38), ECO stage 45 minutes, ``signoff run
--record`` 2,243 s (DRC 2,236 s of it), then the own checks.

.. image:: r17_final.png

What changed against r16
------------------------

The ECO stage splits, after its repair on the extracted wires, each net whose
driver the timer still reports over its capacitance limit
(flow/cap_split.tcl), and the pending list was empty. The base is r16's to
the byte (the same netlist and DEF checksums of the base's final result).

The stage's own lines that differ from r16's::

    cap_split: u_rsdec.buffer_data_q[3]$_DFFE_PN0P_/Q, 2 of 4 loads up to 581 um away, buffered at (522.5, 662.7)
    cap_split: u_cnt_rx.count_q[62]$_DFFE_PN0P_/Q, 2 of 2 loads up to 4 um away, buffered at (294.7, 991.0)
    ...
    cap_split: 17 nets split
    eco: after repair on the extracted wires
    worst slack max 0.246
    worst slack min 0.100
    [INFO GRT-0009] rerouting 447 nets.
    eco: on the global routes
    worst slack max 0.409
    [INFO RSZ-0038] Inserted 87 buffers in 95 nets.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    [INFO GRT-0009] rerouting 204 nets.
    eco: after repair on the global routes
    worst slack max 0.409
    worst slack min 0.086
    [INFO ANT-0002] Found 120 net violations.    (then 6, 1 and 0)
    eco: after repair
    worst slack max 0.172
    worst slack min 0.076
    max capacitance
    u_rsdec.u_delay.u_macro/B_DOUT[12]      0.06    0.07   -0.00 (VIOLATED)

The step split the net that r16 missed on, and 16 more. Some of those were
not over the limit: their drivers had been given buffers by the repair just
before, and the timer still read them with the parasitics of the whole net
as extracted (``u_cnt_rx.count_q[62]``, with its loads 4 um away, is one).
Such a split costs a buffer and does no harm to timing here, but the step
should run before the repair, on an extraction that matches every net.

Sign-off
--------

::

    FAIL  electrical   17 of 19 items passed, 189 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_rsdec.u_delay.u_macro/B_DOUT[12] 65.08 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_rsdec.u_delay.u_macro/B_DOUT[12] 65.08 fF (at most 64)
    PASS  slack        36 of 36 items passed, 193 s
    PASS  drc          3 of 3 items passed, 2236 s
    SIGNOFF FAIL rosarno_drx (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every group but one passed, slack, clocks, DRC, LVS and IR drop among them.
The one miss is the read data output ``B_DOUT[12]`` of the delay buffer's
SRAM, whose Liberty limit is 64 fF. Its net (``u_rsdec.read_data[12]``, the
SRAM pin, a ``buf_4`` and an antenna diode) is one the ECO stage did not
change, and its global route was kept; but the detailed router routes every
net again along the global routes, and this wire came out 14% heavier than
in the base (47.2 fF to 53.9 fF in the flow's SPEFs, before the slow
corner's 1.12). In the base it was at about 89% of the limit, inside the
20% margin of ``repair_design``, which judged it by its own estimate and left
it. The split step looked only at nets already over the limit.

With the commit after this run, the pending list names this item, and the
layout reads SIGNOFF OPEN (``signoff run --only electrical`` with that list
on this layout; see below).

====================================== ================= =================
sign-off item                          r16               r17
====================================== ================= =================
setup, func, slow (ns)                 +0.130            +0.172
setup, typical and fast (ns)           +2.136, +3.056    +2.165, +3.072
setup, shift, slow (ns)                +10.018           +10.049
hold, fast, typical, slow (ns)         +0.075, +0.104,   +0.076, +0.111,
                                       +0.163            +0.180
pins over slew                         0                 0
pins over capacitance, slow            1 (310.5 fF,      1 (65.08 fF,
                                       limit 300)        limit 64)
port skew, worst (ns)                  0.110             0.108
clock pins over 150 ps, typical        0 (57.7 ps)       0 (57.0 ps)
DRC, LVS                               pass, pass        pass, pass
static IR drop, worst rail             0.18% (2.2 mV)    0.18% (2.2 mV)
power, workload (mW)                   52.5              52.5
cell area (um2)                        739,638           739,822
wire length (um)                       4,051,172         4,047,838
====================================== ================= =================

Worst paths: setup at the slow corner +0.172 ns, FIFO A3's ``B_DOUT[26]`` to
``u_pix_a.u_unpack.data_q[26]``; output setup +0.527 ns at
``phy_tx_data[15]``; hold at the fast corner +0.076 ns, ``u_parser.wr_data_a[14]``
to FIFO B1's ``A_DIN[14]``.

Sign-off's slew item at the slow corner names a different worst pin than in
r16: ``u_track_b.pending[5]`` D at 2.322 ns against that pin's 2.507 ns (r16:
an SRAM input at 0.437 against 0.595). It passes; why that input's edge is
so slow was not looked into in this run.

It was read later with OpenSTA on this layout and sign-off's parasitics. The
``u_track_b.pending`` flops sit about 400 um from the logic that feeds them,
so a ``sg13g2_a221oi_1``, which has no larger size in the library, drives
the whole wire (118 fF). Its rising edge, whose pull-up has three
transistors in series, is the slow one, 2.33 ns against 1.14 ns falling at
the slow corner for ``pending[5]``. Trial t19 of run r18 read 2.345 ns there
at sign-off.

Own checks
----------

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  pass: CLK_RX 1.979 to 2.396 ns (skew 0.417),
                                CLK_PIXA skew 0.380, CLK_PIXB 0.276, PCLK 0.205,
                                CLK_REF 0.007 at slow; at fast 0.183, 0.137,
                                0.141, 0.090, 0.006
clock span across the pillars   pass
TopMetal2 spacing, feed points  pass
layout checks with doctored     21 of 21 as expected
inputs
stop-restart on the netlist     64 of 64
four-state, scan shift          pass, 8 of 8 chains
=============================== ==================================================

``make signoff`` therefore ended with 3 passed and 1 failed, the failure
being the sign-off verdict above. With the pending row of the commit after
this run, ``signoff run --only electrical`` on this layout read::

    OPEN  electrical   17 of 19 items passed, 140 s
    SIGNOFF PARTIAL rosarno_drx (not signed off): 0 passed; open: electrical; ...

so the full verdict of this layout under that list is SIGNOFF OPEN; the full
run itself was not repeated with it.

Next attempt
------------

A trial of the split step before the repair, on the extraction of the base,
with a 15% margin (for the check the slow corner's wires read 1.12/0.85
times the extracted value), ran as ``make eco-round`` on r17's base at six
threads, from a clone with that change uncommitted. It read::

    cap_split: 134 nets split
    eco: after repair on the extracted wires
    worst slack max 0.191
    worst slack min 0.100
    eco: on the global routes
    worst slack max 0.432
    eco: after repair
    worst slack max -0.087
    worst slack min 0.075
    tns max -0.166
    max capacitance
    load_slew16958/X                        0.30    0.30   -0.00 (VIOLATED)

It split the net that r17 missed on (``B_DOUT[12]``, and six more SRAM read
data outputs), but with 134 splits setup fell to -0.087 ns in the stage's own
timing after routing, and a repair buffer's output came out at its limit.
Its paths were not read before the trial was stopped in the flow's final
report, and no sign-off ran on it. So a margin on every net before the repair
is not the fix as it stands; the change is not committed. What is left to
try: the split with a margin only for SRAM outputs, whose limit (64 fF) is a
fifth of the flops' and leaves little room for the reroute, or a second
capacitance pass on the extracted wires of the routed result followed by a
reroute of only the nets it changes.

Hand-off
--------

``make handoff RUN=r17`` (with sign-off's parasitics folder given for the
value-by-value SPEF comparison) built the hand-off views from this database
and read all of them back: 14 of 14 checks (manifest
``runs/r17_handoff_manifest.tsv``; its work-tree column reads "modified"
because the clone then held the test results and pending list that the
run's own checks and the commit after it changed). ``make
integration-figures RUN=r17`` wrote doc/integration_figures.rst.
