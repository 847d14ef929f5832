r38: layout of release 1.6
==========================

Run r38 is ``make release RUN=r38`` in a clean clone of commit b9917d3 with
an empty build folder, at the flow's pinned twelve threads, on a machine of
15 cores and 47 GB that trials of the ECO stage (run r37's clone) shared
during its first two hours. It started at 16:55 and its flow and timing ECO
stage ended at 19:00; its recorded sign-off passed at 19:37. The commits
after b9917d3 in the release's tree change the ECO stage only after six
antenna rounds, which r38 did not reach (it needed three), and documents.

Flow
----

- Placement is run r36's to the byte (``3_5_place_dp`` b4e604b812233423bdd2,
  the same sources and scripts up to placement).
- Clock tree step: the CLK_RX gates of the Chien-Forney and key-equation
  units and the two CLK_RX counter gates fed from the trunk's end (two or
  three repeaters each); CLK_RX brought to 2.391 ns in the first round and
  2.393 ns in the second, the latest group that of the zone's own registers;
  174 chain buffers (r36: 1,380); 263 chain, zone feed and trunk cells held
  in place.
- The clock tree check of the project on the base's final database, outside
  the run: CLK_RX 1.910 to 2.399 ns at the slow corner (r36: 2.268 to
  2.987), skews 0.489, 0.473, 0.527, 0.186 and 0.017 ns.
- Global route without overflow; detailed routing 3,241 s (slowed by the
  trials beside it).
- ECO stage: worst slack on the extracted wires -0.440 ns (setup) and
  -0.012 ns (hold) before repair, +0.446 and +0.150 after it, +0.456 and
  +0.126 on the global routes; antenna rounds 176, 5, 1, 0 violating nets;
  after the stage +0.283 and +0.125 ns.

Sign-off
--------

The recorded run (``signoff run --record``)::

    SIGNOFF PASS rosarno_drx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: power 43.416 mW at the workload (clock group 14.041 mW), setup
+0.283 ns (slow corner, u_parser.resume_index_q[3] to u_parser.crc_q[23]),
hold +0.125 ns (fast corner, a scan input of u_link.hit_q[3]), die
2,994,119 um2, 738,780 um2 of cells, 44,338 cells at synthesis, IR drop
0.110% (VSS) and 0.112% (VDD), clock-pin slew 97.1 ps at the typical
corner, port skew at most 0.097 ns (PCLK), coverage 99.6% of lines and
99.2% of branches, mutants 29 of 30 (all) and 16 of 20 (control), DRC and
LVS clean, bench as release 1.5's run with the APB wait states (turnaround
at most 130 cycles, shortest new-container lead 2,670 cycles).

Survivors of the mutant draw: 11 (all), 93, 94, 100 and 112 (control). The
first four are the equivalent mutants that the specification (Mutants)
describes; 112, the parser's pointer check held true, is not equivalent and
has no bench case (the specification, Mutants).

Release bars and own checks
---------------------------

The release run with the release bars (``signoff run --release``)::

    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record bar compared 21 figures with the run's own recorded rows, since
runs/signoff.csv held no rows of ``rosarno_drx`` (b9e77d5 dropped run
r30's, a layout of other sources). The own checks, as ``make release``
printed them::

    failed: spares handoff
    make signoff: rosarno_drx FAIL, 6 passed, 2 failed
      signoff_release: SIGNOFF PASS

- Floorplan targets 0 failed (utilization 52.1% at the start, core
  1.602:1, eight chains of 604 to 607 flops with four lockup latches);
  layout checks 26 of 26 (the clock tree at both corners, clock nets across
  the pillars, TopMetal2 spacing and feed points, each with its doctored
  case); clock power table written; netlist simulations on the final
  netlist: stop-restart 64 of 64 (release within 20 cycles), four-state
  PASS, scan shift 8 of 8 chains, each with its bad case failing as it must.
- Spare report FAIL::

    SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_a21oi_0 lies 45.2 um from its cluster, more than 40
    SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_buf4_0 lies 66.9 um from its cluster, more than 40
    SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_delay_0 lies 51.1 um from its cluster, more than 40
    SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_nand2_0 lies 48.6 um from its cluster, more than 40
    SPARES FAIL: cluster spare_clk_pix_b_04: spare_clk_pix_b_04_xnor2_0 lies 62.5 um from its cluster, more than 40

  The same report on the placed database (``3_place.odb``), run afterwards,
  finds buf4_0 at 45.5 um and xnor2_0 at 41.6 um, and on the clock tree
  step's database all five. The cluster stands west of FIFO A1's north end,
  in the channel where the pixel clocks' zone feeds run; the spare cells are
  not fixed before legalization. Every other cluster is complete and within
  40 um, and every logic cell has a cluster within 250 um (the farthest at
  216.5 um).
- Hand-off: the views were written and 14 of 15 read-back checks passed;
  the spares read-back failed on the same verdict, so no manifest was
  written.

Clock trees
-----------

The project's clock tree check on the final database, each corner with its
own wires (from the run's own check):

::

    clock       sinks      min      max     mean     skew  verdict   (slow, capacitance x 1.12)
    clk_rx       3272    1.914    2.419    2.287    0.505  PASS
    clk_pix_a     532    2.137    2.398    2.298    0.261  PASS
    clk_pix_b     527    2.131    2.474    2.366    0.343  PASS
    pclk          464    1.012    1.194    1.110    0.182  PASS
    clk_ref        69    0.474    0.484    0.480    0.011  PASS
    clock       sinks      min      max     mean     skew  verdict   (fast, capacitance x 0.88)
    clk_rx       3272    0.867    1.038    0.964    0.171  PASS
    clk_pix_a     532    0.902    1.017    0.948    0.115  PASS
    clk_pix_b     527    0.897    1.016    0.984    0.119  PASS
    pclk          464    0.421    0.480    0.451    0.059  PASS
    clk_ref        69    0.195    0.200    0.198    0.005  PASS

The clock network power table of the run is runs/r38_clock_power.rst
(clock group 14.041 mW; release 1.5's in run r33: 13.913 mW).
