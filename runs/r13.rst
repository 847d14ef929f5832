r13: release run
================

Run r13 is one ``make signoff`` from a clean clone with an empty build folder,
started at commit 27fb97d. Before its ECO stage ended the clone was brought
to commit 1452b79, which changes the pending list, the documents and two flow
files that its later steps do not read differently: ``flow/eco.tcl`` takes its
setup margin from ``DRX_ECO_SETUP_MARGIN`` (default 0.1 ns, the value it ran
with) and ``flow/flow.mk`` names its input variant (default ``base``). The
whole command took 150 minutes on eight threads: synthesis to the base GDS
about 60, the ECO stage 48, ``signoff run --record`` 36 (DRC 2,138 s of it)
and the project's own checks 6.

.. image:: r13_final.png

The flow is that of r12 with two changes. The setup margin before routing is
0.6 ns, and the ECO stage repairs on the extracted wires of the routed base,
scaled as sign-off scales them, before it removes the wires and routes again
(run record r12). The base routed to zero router markers, and the ECO stage
read and left::

    eco: before repair
    worst slack max -0.313
    worst slack min 0.059
    tns max -1.809
    [INFO RSZ-0094] Found 30 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco: after repair on the extracted wires
    worst slack max 0.118
    worst slack min 0.100
    eco: after repair
    worst slack max -0.154
    worst slack min 0.090
    tns max -0.330

The setup margin also holds back the base's hold repair, which may not take
a path below 0.6 ns of setup. Most hold buffers therefore come from the ECO
stage.

The verdict is SIGNOFF OPEN: 25 checks pass, and slack, clocks and
electrical fail only on the rows of ``signoff/pending``::

    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_fifo_b.g_bank[0].u_ram.u_macro/A_MEN 0.8226 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew17156/X 337.4 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst load_slew17156/X 301.8 fF (at most 300)
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.030866 ns (at least 0), u_rsdec.u_key_equation.locator[17]$_DFFE_PN0P_/Q to u_rsdec.u_root_count.flags_q[19]$_DFFE_PN0P_/D; 1 of 10061 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk_pix_b: 0.70315 ns (at most 0.66666), u_pix_b.u_unpack.rgb[3]$_DFF_PN0_/CLK at 3.651, mean 2.948
            fail port_skew/func/slow_1p08V_125C/clk_pix_a: 0.58718 ns (at most 0.5), u_pix_a.u_unpack.rgb[5]$_DFF_PN0_/CLK at 3.606, mean 3.019
    PASS  drc          3 of 3 items passed, 2138 s
    SIGNOFF OPEN rosarno_drx (not signed off): 25 passed; open: slack, clocks, electrical

The shift-mode items electrical lists are the same pins. The lock check reads
N/A in the clone, which has no locked limits beside it; CI compares them.

Against run r10, by class:

====================================== ================= =================
sign-off item                          r10               r13
====================================== ================= =================
setup, func, slow (ns)                 -0.696            -0.031
endpoints missing setup                37                1
setup TNS, func, slow (ns)             -11.4             -0.031
hold, worst of all corners (ns)        -0.088            +0.090
pins over slew, slow                   0                 4 (FIFO B0 A_MEN, A_WEN)
pins over capacitance, slow            7                 3
clock pins over 150 ps, typical        11                0 (56.7 ps worst)
pixel port skew (ns)                   within            0.587 and 0.703
DRC, LVS                               pass, pass        pass, pass
static IR drop, worst rail             0.30%             0.17% (2.0 mV)
power, workload (mW)                   53.2              50.7
cell area (um2)                        741,377           737,115
====================================== ================= =================

The misses of r10 are gone at their causes: no path from the parser into the
trackers is among the misses, the clock nets no longer cross a pillar
(``scripts/check_clock_span.py``), and the FIFO A3 write port holds with the
0.5 ns SRAM clock lead. What remains:

- One decoder path, 0.031 ns short. The ECO stage had it at +0.118 ns on the
  extracted wires and lost it when it routed the whole design again.
- The FIFO B write-enable net reaches B0's ``A_MEN`` and ``A_WEN`` at 0.82 ns
  against the macro's 0.595 ns, and two buffers that the ECO stage added on
  global-route estimates drive 318 and 337 fF.
- The pixel port registers arrive late against their clock's mean, because
  the zone buffers below each pixel clock gate are not balanced against each
  other (the east zone is fed from the gate round FIFO A3).

The project's own checks (scripts/signoff.sh) pass except the clock tree:

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  fail: skew 0.790 (CLK_RX), 2.648 (CLK_PIXA) and
                                2.460 ns (CLK_PIXB) at slow, 1.131 and 1.026 ns
                                for the pixel clocks at fast; CLK_RX insertion
                                2.288 ns at most
clock span across the pillars   pass
TopMetal2 spacing, feed points  pass
stop-restart on the netlist     64 of 64
four-state, scan shift          pass, 8 of 8 chains
=============================== ==================================================

The CLK_RX skew comes from the SRAM clock lead itself: the earliest sinks are
the SRAM clock pins, 0.64 ns before the registers' mean, so the lead has to
come down to what the 0.6 ns target leaves. The pixel skews are the zones
named above.

``make handoff RUN=r13`` built 18 views from this database in 3 min 23 s and
read all of them back (14 of 14 checks, the manifest is
``runs/r13_handoff_manifest.tsv``). ``make integration-figures RUN=r13``
wrote the tables of the integration notes.

Second ECO round, trial
-----------------------

The ECO stage can start from its own result (``ECO_FROM=eco``). A second
round with a setup margin of 0.5 ns on the ECO result of the r12 trial, where
the first round had left -0.320 ns, read +0.398 ns after its repair on the
extracted wires and +0.230 ns (hold +0.086 ns) after its reroute, on the
stage's own extraction scaled as sign-off scales it. Sign-off's timing
groups alone (``--only timing``) on that database agree::

    PASS  slack        36 of 36 items passed, 147 s
    FAIL  electrical   15 of 19 items passed, 146 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_fifo_b.g_bank[0].u_ram.u_macro/A_MEN 0.7368 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_rsdec.in_data_q[16]$_DFFE_PN0P_/Q 307.7 fF (at most 300)
    FAIL  clocks       14 of 16 items passed, 204 s
            fail port_skew/func/slow_1p08V_125C/clk_pix_b: 0.71245 ns (at most 0.66666)
    figures: setup_slack_ns=0.22972 hold_slack_ns=0.086489

So a second round closes setup and keeps hold, while the slew at FIFO B0,
the capacitance and the pixel port skew need their own fixes (a buffer on
the FIFO B write enable, buffering on the extracted wires, balanced zones
below the pixel clock gates). The same round on r13's result was started
after its sign-off and is not part of this run. It read +0.501 ns of setup
and +0.101 ns of hold after its repair on the extracted wires and was still
in its antenna rounds when this record was written, so its result is not
recorded.
