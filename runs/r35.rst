r35: first layout of release 1.6 (failed)
=========================================

Run r35 is ``make release RUN=r35`` in a clean clone of commit b9e77d5 with
an empty build folder, at the flow's pinned twelve threads, beside run r34
on the same machine. It was the first layout of release 1.6's sources. The
flow and its timing ECO stage ended without error after 1 h 57 min
(setup +0.200 ns, hold +0.123 ns at sign-off, DRC 0). The session that
started it ended during its sign-off, and its recorded sign-off and six of
its own checks were read afterwards from the build folder; the release run
with the release bars and the hand-off did not run.

Sign-off
--------

The recorded run ended::

    SIGNOFF FAIL rosarno_drx (not signed off): 21 passed; failed: gatesim,
    equiv, rtl, structure, antenna, power, ir, goals

with these lines among the causes::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_15)
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[6]
    fail registers: 1 of 4843 registers' next states differ from the synthesised netlist: u_track_b.g_count_sync[7].u_sync.stage1_q
    fail nets: 1 nets break an antenna rule: snap_data_rx[56] on Metal2 at u_track_a.g_bank[1].g_slot[2].u_slot.count[1]$_DFFE_PN0P_/SCD (ratio 237.05, at most 200.00)
    fail die_area_um2: 3.0037e+06 (at most 3e+06)
    fail final/test=workload: ... panel B: container 0902 black, it arrived intact at 277822348

Power and IR drop did not run, since they take their activity from the
workload simulation of the final netlist, which failed.

Own checks read afterwards: the floorplan targets passed; the clock tree
check failed at the slow corner (``CLOCK TREE FAIL (slow): clk_rx insertion
3.250 ns over 2.7 ns``; skew 0.442 ns; the fast corner passed with 1.368
ns); the spare report failed on reach (``u_parser.entry_seq_q[107]
lies 259.0 um from the nearest spare sg13g2_buf_4, more than 250``); the
clock power table had no figure to read.

Diagnosis
---------

- Loop and gate simulations: the netlist wrote an internal net named
  ``scan_out[6]``. Chain 6 ended on ``u_pix_b.u_fetch.read_count_gray[7]``,
  whose output also feeds the CLK_RX synchronizer
  ``u_track_b.g_count_sync[7]``. A repair buffer of the base flow drove a net
  named after the port, with the port and that synchronizer on it, and the
  ECO stage's port buffer then moved the port to a new net and left the old
  one, still named ``scan_out[6]``, on the buffer input and the
  synchronizer. Written out, that net is the port, so the buffer's output
  fed its own input and the synchronizer, and stream B's display count
  broke: every gate simulation showed panel B black.
- Die area: the floorplan sized the core from each netlist at 52%. Release
  1.6's netlist is larger (761,883 um2 of cells against 737,615 um2 in
  release 1.5), and the die grew to 2,183.04 x 1,375.92 um.
- CLK_RX insertion: the clock tree step split the tree of
  ``u_rsdec.u_chien_forney.gated_clk`` into two zones, since 35 of its
  registers lay east of FIFO A1's axis, although just south of its end. That
  zone's feed ran round the end through four ``sg13g2_buf_16``, its group
  was the latest of CLK_RX at 3.112 ns (``post_cts: round 1,
  clk_rx_trunk_net_5 brought to 3.112 ns``; run r34: 2.467 ns), and the
  balancing raised every other group of CLK_RX to it.
- Antenna: the ECO stage's repair rounds left 139, 10, 2 and 1 violations and
  stopped after three rounds (run r34: 164, 7, 2, 0).
- Spare reach: the cover planned 225 um around each cluster at global
  placement, and the flop moved 34 um farther in the later stages.

Fixes (commit feca336)
----------------------

The outline is fixed at the first synthesis's 2,182.08 x 1,372.14 um;
a port buffer's inner net takes the port's name and the stage stops if any
other net bears a port's name; a zone whose loads all lie within 100 um of
the pillars' ends joins the driver's zone, and a CLK_RX clock gate moves to
the centre of its registers where that brings its farthest register more
than 100 um closer; up to six antenna rounds, with a violation left after
them stopping the stage; the spare cover keeps a 40 um allowance. The clock
tree step of a trial placement of the new netlist (flow fixes on b9e77d5's
sources, outside any run) brought CLK_RX to 2.613 ns with the zone rule
alone and to 2.522 ns with the gates moved too.

One mutant of the sign-off draw survived (``rtl/rs_root_count.sv`` line
157: ``rejected`` stuck at 0 as the condition of ``rejected ? 3'd0 :
count_q``). Run r38's draw of the sources after it (a06c710) did not draw
it; its survivors are in runs/r38.rst.
