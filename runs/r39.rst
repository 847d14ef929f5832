r39: layout of release 1.6, signed off
======================================

Run r39 is ``make release RUN=r39`` in a clean clone of commit 99596b8 with
an empty build folder, at the flow's pinned twelve threads, on a machine of
15 cores and 47 GB. Two placement trials (below) and a CI run at three test
cores shared the machine during its first hour. It started at 01:53 and its
flow and timing ECO stage ended at 03:39 (1 h 46 min); the whole run, with
the recorded sign-off, the release bars, the own checks and the hand-off,
took 2 h 37 min. Its sources are release 1.6's RTL, constraints and checks
as in run r38 (commit b9917d3 and the antenna buffer of 6b806e4); what
changed is the placement of the spare cells (bee651c) and the record,
whose rows of ``rosarno_drx`` were r38's and were dropped (99596b8), so
that the release bars compare with this run's recorded rows.

Spare placement
---------------

Since bee651c, each spare cluster goes onto free legal sites of five
neighbouring rows (the rows' own orientation, two sites between cells) at
the candidate nearest its centre in the plan, and its cells are FIRM from
then on.

- The placed database (``3_place.odb``, ``3_5_place_dp`` sha1
  7bd9bcdb458838aba561) holds the 1,386 spare and holding cells where the
  hook put them after global placement, and so does the final database:
  the same location and orientation for every spare in ``3_3_place_gp.odb``,
  ``5_1_grt.odb`` and ``eco/6_final.odb``, all FIRM (a comparison in
  OpenROAD's Python, run beside the run).
- Spare report on the final database: PASS, 66 clusters complete; the cell
  farthest from its cluster's median is 18.1 um away
  (``spare_clk_pix_a_11_hold_3``; limit 40), the cluster farthest from its
  place in the plan 26.3 um (limit 40), and every logic cell has each spare
  type within 214.5 um (limit 250). The cell centres of cluster
  ``spare_clk_pix_b_04``, the one that spread in run r38, lie within an
  18.0 x 15.1 um box.

The spare report in the flow's checks through placement
(``scripts/ci_flow.sh``, step ``spares``) was run on two placements beside
the run:

- r38's placement, rebuilt from 1_synth and 2_floorplan with the spare
  script of 13cbe29 at twelve threads (``3_5_place_dp`` b4e604b812233423bdd2,
  r38's to the byte): the step fails, as it must::

      SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_buf4_0 lies 45.5 um from its cluster, more than 40
      SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_xnor2_0 lies 41.6 um from its cluster, more than 40
      spares: 9 passed, 1 failed

- The placement with bee651c's script at two threads, as CI runs it: 10 of
  10 passed. The CI run itself (``.ci/run`` in a clean clone of 99596b8
  with an empty HOME, TEST_CORES=3) passed 13 of 13, its flow checks 8 of 8
  with the new step.

Flow
----

- Placement: 1,386 spares on legal sites and held, the largest move from
  the plan 26.3 um (two clusters of different domains, clk_pix_b 6 and
  clk_rx 28, share a centre).
- Clock tree step: the four large CLK_RX gates fed from the trunk's end;
  CLK_RX brought to 2.394 ns in the first round and 2.392 ns in the second;
  272 chain, zone feed and trunk cells held in place.
- Global route without overflow (4,905,072 um); detailed routing 25 min 43 s.
- ECO stage: worst slack on the extracted wires -0.308 ns (setup) and
  +0.022 ns (hold) before repair, +0.510 and +0.150 after it, +0.398 and
  +0.092 after repair on the global routes; antenna rounds 173, 8, 1, 1, 1,
  1 violating nets, then one antenna buffer (``antenna_buf_0`` before the
  scan input of ``u_cnt_rx.count_q[23]``) and a clean check; after the stage
  +0.256 and +0.114 ns.

Sign-off
--------

The recorded run (``signoff run --record``)::

    SIGNOFF PASS rosarno_drx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: power 43.473 mW at the workload (clock group 14.078 mW), setup
+0.25569 ns (slow corner, u_rsdec.u_key_equation.locator[38] to
u_rsdec.u_root_count.flags_q[13]), hold +0.11433 ns (fast corner,
u_pix_a.u_fetch.rd_addr[4] to B_ADDR[4] of ``u_fifo_a.g_bank[1]``), die 2,994,119 um2,
740,908 um2 of cells, 44,338 cells at synthesis, wire 4,084,042 um, IR drop
0.118% (VSS) and 0.100% (VDD), clock-pin slew 82.9 ps at the typical
corner, port skew at most 0.089 ns (PCLK), slew closest to its limit an
SRAM address at 0.540 ns of 0.595 (slow), capacitance an SRAM output at
45.2 fF of 64, fanout 8 of 8, coverage 99.6% of lines and 99.2% of
branches, mutants 29 of 30 (all) and 16 of 20 (control), DRC and LVS
clean, no antenna violation, bench as in run r38 (turnaround 130 cycles,
shortest new-container lead 2,670 cycles).

Survivors of the mutant draw: 11 (all), 93, 94, 100 and 112 (control), as
in run r38. The first four are the equivalent mutants that the
specification (Mutants) describes; 112, the parser's pointer check held
true, is not equivalent and has no bench case.

Release bars and own checks
---------------------------

The release run with the release bars (``signoff run --release``)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record bar compared 21 figures with this run's own recorded rows
(runs/signoff.csv held none of ``rosarno_drx``). The own checks, as ``make
release`` printed them::

    make signoff: rosarno_drx PASS, 8 passed, 0 failed

- Floorplan targets 0 failed (core 2,161.92 x 1,349.46 um, utilization
  52.1% at the start; eight chains of 604 to 607 flops with four lockup
  latches); layout checks 26 of 26 (the clock tree at both corners, clock
  nets across the pillars, TopMetal2 spacing and feed points, each with its
  doctored case); clock power table written (runs/r39_clock_power.rst);
  spare report 10 of 10 (the final database and its doctored copies);
  netlist simulations on the final netlist: stop-restart 64 of 64 (release
  within 20 cycles), four-state PASS, scan shift 8 of 8 chains, each with
  its bad case failing as it must.
- Hand-off: the views, their read-back and the manifest, which names
  commit 99596b8 and a clean work tree for every file
  (runs/r39_handoff_manifest.tsv). Its pin table, ``rosarno_drx_pins.tsv``,
  has the sha256 of release 1.5's (runs/r34_de_handoff_manifest.tsv).

Clock trees
-----------

The project's clock tree check on the final database, each corner with its
own wires (from the run's own check):

::

    clock       sinks      min      max     mean     skew  verdict   (slow, capacitance x 1.12)
    clk_rx       3272    1.861    2.448    2.338    0.587  PASS
    clk_pix_a     532    2.124    2.399    2.297    0.275  PASS
    clk_pix_b     527    2.111    2.375    2.326    0.264  PASS
    pclk          464    1.018    1.181    1.106    0.163  PASS
    clk_ref        69    0.472    0.485    0.480    0.013  PASS
    clock       sinks      min      max     mean     skew  verdict   (fast, capacitance x 0.88)
    clk_rx       3272    0.832    1.050    1.007    0.219  PASS
    clk_pix_a     532    0.896    1.019    0.949    0.123  PASS
    clk_pix_b     527    0.899    1.014    0.971    0.115  PASS
    pclk          464    0.420    0.477    0.451    0.057  PASS
    clk_ref        69    0.194    0.203    0.198    0.009  PASS

CLK_RX's skew at the slow corner, 0.587 ns of 0.6, is the figure closest to
its limit: its earliest sink is the A_CLK of ``u_fifo_a.g_bank[2]`` at 1.861 ns, its latest
registers of ``u_track_b`` at 2.448 ns (r38: 0.505 ns, 1.914 to 2.419).

The clock network power table of the run is runs/r39_clock_power.rst
(clock group 14.078 mW; run r38's 14.041 mW).
