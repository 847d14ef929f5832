r19: release 1.1
================

Run r19 is the release run of release 1.1: ``make release RUN=r19`` in one
command from a clean clone of commit 9fe9494 with an empty build folder, at
the flow's pinned twelve threads. The RTL, constraints and flow are those of
run r18 (commit 500809e); what changed since are the release target, the own
checks' result files, which a run now writes only under build/, and the
integration figures. The base took 54 minutes (07:10 to 08:04), the ECO stage
37 and its report and GDS 5. Sign-off then ran with ``--record`` (40
minutes), and with ``--release`` (16 minutes) beside the own checks (9
minutes) and the hand-off (4 minutes), which followed them. Two trial routes
of the release 1.2 ECO and its sign-off ran on the same machine at the same
time, so the times are longer than the run alone would take.

.. image:: r19_final.png

Reproduction of r18
-------------------

The release database is r18's to the byte: ``6_final.odb`` of the ECO stage
has sha1 2e935caebc59 in r18 and in r19 (and the base's ``6_final.odb``
be56d6004d0f in both). The ECO stage printed the same lines as in r18 (setup
+0.078 ns and hold +0.024 ns after routing on its own extraction). So r19
reproduces r18 in the same way as the rebuild on another machine of this
kind that the release notes describe, and its sign-off figures equal r18's
(table below). Unlike that rebuild, the own checks no longer change committed
files: their records and tables are written to build/results, and the work
tree stayed clean through the hand-off (the manifest reads ``clean``).

A first attempt
---------------

A first release run at commit e2691a9 (same RTL, constraints and flow)
built the same database (sha1 2e935caebc59)
and passed every own check, but its sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release target had asked for ``--release`` and ``--record`` in one run.
Since 9fe9494 it records in a sign-off run of its own and then applies the
release bars, against the committed record, beside the own checks.

Sign-off
--------

The recorded run (``signoff run --record``, its own output folder)::

    PASS  slack        36 of 36 items passed, 182 s
    PASS  lvs          11 of 11 items passed, 775 s
    PASS  drc          3 of 3 items passed, 2414 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (``signoff run --release``), which compares its figures with
the committed record, r18's::

    signoff: the release run compares with the committed record
    PASS  slack        36 of 36 items passed, 192 s
    PASS  drc          3 of 3 items passed, 623 s
    PASS  lvs          11 of 11 items passed, 646 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=52.589 ... setup_slack_ns=0.077853 hold_slack_ns=0.02369 ...
    SIGNOFF PASS rosarno_drx: 30 passed; not applicable: frozen, rebuilt, levels, faults

(The other groups, all PASS in both runs, are left out here.) The pending
list was empty. Every figure equals r18's, so runs/signoff.csv did not
change.

====================================== ================= =================
sign-off item                          r18               r19
====================================== ================= =================
verdict                                SIGNOFF PASS      SIGNOFF PASS, with
                                       (recorded)        the release bars
setup, func, slow (ns)                 +0.078            +0.078
hold, fast (ns)                        +0.024            +0.024
worst capacitance, slow                47.75 fF of 64    47.75 fF of 64
power, workload (mW)                   52.589            52.589
cell area (um2)                        740,919           740,919
final database sha1                    2e935caebc59      2e935caebc59
====================================== ================= =================

Own checks and hand-off
-----------------------

=============================== ==================================================
check                           result
=============================== ==================================================
floorplan targets               pass (0 failed), scan balance 603 to 604 flops
clock tree, insertion and skew  pass, the same figures as r18 (CLK_RX 1.973 to
                                2.399 ns at slow, skew 0.427)
layout checks with doctored     21 of 21 as expected
inputs
stop-restart on the netlist     64 of 64, the forced-reset run and the cut-reset
                                netlist fail as they must
four-state, scan shift          pass, 8 of 8 chains
hand-off                        18 views, 14 of 14 read-back checks, manifest
                                at commit 9fe9494 with a clean work tree
=============================== ==================================================

The own checks wrote their records and tables to build/results, and
``make results`` copied them over tests/stop_restart, tests/four_state and
tests/scan_shift for this commit. The RTL sections of those tables come from
earlier runs of ``make test`` and name their commit. The hand-off manifest is
runs/r19_handoff_manifest.tsv; every row reads ``clean``.

Worst hold path
---------------

The worst hold path of r18, ``u_pix_a.u_fetch.rd_addr[8]`` to FIFO A1's
``B_ADDR[8]``, was not r17's worst: r17's was ``u_parser.wr_data_a[14]`` to
FIFO B1's ``A_DIN[14]`` at +0.076 ns, and this path had +0.169 ns there. It
lost 0.145 ns. We timed it at the fast corner as sign-off does (fast Liberty
with both SRAM views, sign-off's fast SPEF with its scaled capacitance, the
functional constraints with propagated clocks, the SPEF read again after the
constraints), which gives sign-off's figures to the picosecond for both runs::

    report_checks -path_delay min -from [get_pins {u_pix_a.u_fetch.rd_addr[8]$_DFFE_PN0P_/CLK}] \
      -to [get_pins {u_fifo_a.g_bank[1].u_ram.u_macro/B_ADDR[8]}] \
      -format full_clock_expanded -fields {slew cap input_pins net fanout} -digits 4

    r17:  6  129.7117  0.3402  0.3304  1.3334 ^ u_pix_a.u_fetch.rd_addr[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                                       1.5569   data arrival time      0.1691 slack (MET)
    r18:  5  107.5955  0.1520  0.2261  1.2268 ^ u_pix_a.u_fetch.rd_addr[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
                                       1.4188   data arrival time      0.0237 slack (MET)

======================================== ================ ================ ========
stage (ns)                               r17              r18              slack
======================================== ================ ================ ========
launch clock at ``rd_addr[8]/CLK``       1.0030           1.0007           -0.0023
flop clock to Q                          0.3304 (``_1``)  0.2261 (``_2``)  -0.1043
``place14021`` (``buf_2``)               0.1360           0.1046           -0.0314
other data stages and nets               0.0876           0.0874           +0.0002
SRAM clock at ``B_CLK``                  1.0246           1.0325           -0.0079
hold requirement                         0.3132           0.3127           +0.0005
slack                                    +0.1691          +0.0237          -0.1454
======================================== ================ ================ ========

The cause is the ECO stage's upsizing. Its log reads::

    cap_split: u_pix_a.u_fetch.rd_addr[8]$_DFFE_PN0P_/Q near its limit, ... from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2

The flop's output was at about 78% of its 0.3 pF limit on the base's wire, so
the step gave it the next size, whose clock-to-output is 0.104 ns faster and
whose sharper edge speeds up the next buffer by another 0.031 ns. The step
looks only at capacitance and slew, not at hold. With the flop put back to
``_1`` in r18's layout (``replace_cell``, in memory) the path reads +0.110 ns,
and with ``_2`` in r17's it reads +0.061, so the upsizing alone costs 0.09 to
0.11 ns. The rest comes from the routing: ``rd_addr_a[8]`` lost a 250 um branch
when the hold repair fed FIFO A0's branch from its own hold buffer, and its
wire went from 961 to 740 um. No split cell and no new cell lies on the path,
the clock trim removed the same two delay cells before ``B_CLK`` in both runs,
and the capture clock moved by 8 ps over its rerouted nets. The same step
upsized ``rd_addr[6]`` and ``rd_addr[7]``, and ``rd_addr[6]`` to ``B_ADDR[6]``
is now the second worst hold path of CLK_PIXA at +0.111 ns.

The release keeps it. Hold is met with the 50 ps allowance that the
specification puts on every hold check, and the upsizing is what keeps such a
flop's output under its capacitance limit through the full reroute, which
missed by 2% in r17. The fix belongs in the step itself: an upsized flop that
launches a hold-critical path should be repaired for hold on the extracted
wires at the fast corner, or left at its size with its net split instead. The
stage's hold repair runs only on the global-route estimate (+0.085 ns on this
path), before the reroute takes 0.06 ns more.

Not run
-------

The release run did not repeat the RTL runs of the netlist simulations
(``make test`` runs them). No layout was built at another thread count.
