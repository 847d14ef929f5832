r36: second layout of release 1.6 (failed in the ECO stage)
===========================================================

Run r36 is ``make release RUN=r36`` in a clean clone of commit feca336 with
an empty build folder, at the flow's pinned twelve threads. The base flow
ended after 44 minutes (2,615 s of steps; detailed routing 1,359 s). The
timing ECO stage stopped seven minutes later, and sign-off, the own checks
and the hand-off did not run.

The ECO stage
-------------

The hold repair on the global routes stopped with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 294 GRT-0232

The incremental global routing session that the repairs update had no
``-allow_congestion``, while the closing global route of the stage has it. A
trial of the stage on r36's base with ``-allow_congestion`` on the
incremental sessions (outside any run, stopped in detailed routing) finished
the repair with one hold buffer, and its closing global route read a total
overflow of 9 (Metal2 5, Metal4 4, all vertical). Runs r34 and r35 had
closing overflows of 1 and 7 and routed clean. Commit b5e4da0 adds the flag
to both incremental sessions.

The clock tree of the base
--------------------------

The clock tree check of the project (scripts/check_clock_tree.tcl) was run
on the base's final database and SPEF at the slow corner, outside the run,
since the ECO stage changes the tree only by one fanout split on CLK_REF::

    clock       sinks      min      max     mean     skew  verdict
    clk_rx       3272    2.268    2.987    2.636    0.719  FAIL
    clk_pix_a     532    2.216    2.873    2.376    0.657  FAIL
    clk_pix_b     527    2.320    2.978    2.477    0.658  FAIL
    pclk          464    1.016    1.163    1.097    0.146  PASS
    clk_ref        69    0.470    0.486    0.479    0.017  PASS

So r36's layout would have failed the 2.7 ns insertion of CLK_RX and the
0.6 ns skew of three domains whatever the ECO stage did. The causes, read
from the clock tree step's log, a rerun of that step on r36's placement
with the latest group named, and the arrivals along the delay chains:

- The groups below the gates of ``u_rsdec.u_chien_forney`` (240 registers)
  and ``u_rsdec.u_key_equation`` (214) were CLK_RX's latest, at 2.643 and
  2.544 ns on the placement estimate, against 2.308 ns for the zone's own
  registers and 1.87 to 1.94 ns for the trackers' gates. Each gate is a
  leaf of the zone's tree, and its registers hang on a second tree below
  it. The balancing brings every group to the latest one.
- The delay chains count 0.09 ns a stage, but chains of six and eight
  ``sg13g2_buf_1`` read 0.099 to 0.112 ns a stage on the same estimate. An
  eight-stage chain in front of ``u_track_a.g_bank[7]``'s gate came about
  0.08 ns late and became the latest group of the second round (2.722 ns),
  and the second round then delayed every other group again.
- The chains' cells moved apart in the legalizations after the clock tree
  step (that chain from 20 x 4 um to 25 x 11 um) and read 0.134 ns a stage
  at the slow corner after routing. The tracker groups behind them were the
  latest sinks of CLK_RX at 2.987 ns, and the 18-stage chains of
  ``u_fifo_a.rd_bank_q`` and ``u_fifo_b.rd_bank_q`` made those registers the
  latest of the pixel clocks (2.873 and 2.975 ns).

Commit b9917d3 feeds every CLK_RX gate with 90 or more registers from the
trunk's end through repeaters of its own (the two above and the CLK_RX
counter's two gates), counts 0.105 ns a chain stage, and holds chain, zone
feed and trunk cells in place (FIRM) after the step's legalization. The
clock tree step on r36's placement with these changes, outside any run,
brought CLK_RX to 2.391 ns in the first round and 2.393 ns in the second,
with 174 chain buffers instead of 1,380.
