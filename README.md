# Rosarno-DRX

Rosarno-DRX is the ASA Motion Link display receiver of a vehicle display
bridge, in IHP SG13G2. It takes the PHY's 32-bit downlink on the recovered
120 MHz clock, finds superframes, descrambles and corrects each RS(240,232)
codeword, files video containers by sequence number into two SRAM FIFOs,
requests lost containers in a TDD uplink window, and drives two RGB panels
(1920x720 at 99 MHz and 1280x480 at 45 MHz). It has five asynchronous clocks,
APB registers and seven two-port SRAMs, and it is one flat level,
`rosarno_drx`.

![final layout of release 1.2, run r20](runs/r20_final.png)

The current release is 1.2, commit 8c0bb46, and it is signed off: run r20
(runs/r20.rst), `make sync-release`, read **SIGNOFF PASS** with the release
bars for the sync polarity ECO on release 1.1's routed database, and every
own check on the ECO's final netlist passed. Release 1.1, commit 9fe9494, is
signed off too: its release run r19 (runs/r19.rst) built the layout with one
`make release` from a clean clone with an empty build folder, at the flow's
pinned twelve threads, and read **SIGNOFF PASS** with the release bars after
a recorded run of its own; every own check passed and the hand-off manifest
was written from a clean work tree. Its database is run r18's to the byte
(sha1 2e935caebc59). Setup and hold are met at every corner and in both modes
in both releases (+0.078 ns of setup at the slow corner and +0.024 ns of hold
at the fast one in 1.1, +0.113 and +0.035 ns in 1.2). The figures below are
release 1.1's, from commit 9fe9494 and run r19, unless a row names another
source; release 1.2's own are in runs/r20.rst. The RTL is frozen (see the
specification, RTL freeze); release 1.2 changes it only through the patches
of its functional ECO.

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 1452b79 | r13 | SIGNOFF OPEN | first release: routed GDS, hand-off views and integration notes; setup, clocks and electrical open on the pending list |
| 1.1 | 9fe9494 | r19 | SIGNOFF PASS, release bars | closure of 1.0's misses (runs r14 to r18): balanced clock subtrees, SRAM clock lead, ECO stage on the extracted wires with margins before its reroute; release target and own-check results under build/ |
| 1.2 | 8c0bb46 | r20 | SIGNOFF PASS, release bars | sync polarity for each panel and ID `32'h5244_5802`, as a functional ECO on release 1.1's routed database (the specification, Sync polarity ECO) |

Since release 1.0 the clock trees are balanced by subtree, the SRAM clocks
lead by 0.2 ns, slow SRAM inputs get buffers, and the ECO stage trims the
trees' delay chains on the extracted wires, keeps the base's global routes
for every net it does not change (run record r16), and leaves room before
its detailed routing: SRAM outputs above 70% of their capacitance limit are
split, standard cells above 70% of a capacitance or slew limit take the next
drive strength, and its repair on the global routes keeps 40% of the
capacitance limit free (run record r18).

## Targets and results

Every figure is from release 1.1's run r19 (runs/r19.rst, runs/signoff.csv),
whose layout is run r18's to the byte, unless the last column names another
source. Release 1.2's figures are in runs/r20.rst.

| target (the specification's limit) | measured | from |
|---|---|---|
| setup at the slow corner, 3% uncertainty, 5% OCV | +0.078 ns (`u_fifo_a.g_bank[3]` read data to `u_pix_a.u_unpack.data_q[26]`); typical +2.171 ns, fast +3.075 ns; shift mode +9.949 ns | signoff |
| hold at every corner, 50 ps | +0.024 ns at fast, +0.094 ns at typical, +0.210 ns at slow | signoff |
| PHY, display and APB port budgets, port skew | met; port registers within 0.107 ns of their clock's mean | signoff |
| CLK_RX insertion at most 2.7 ns | 2.399 ns at most at slow, 1.091 ns at fast | scripts/check_clock_tree.tcl |
| skew within 0.6 ns in each domain, macros included | 0.427 ns in CLK_RX, 0.374 in CLK_PIXA, 0.273 in CLK_PIXB, 0.205 in PCLK, 0.010 in CLK_REF at slow; 0.187 at most at fast | scripts/check_clock_tree.tcl |
| clock-pin slew at typical, 150 ps | met, 63.2 ps at most (figure `clock_slew_ps`) | signoff |
| slew, capacitance, fanout | met at every corner; worst capacitance at slow 47.75 fF of 64 (an SRAM read data output), worst slew at slow 2.342 ns of 2.507 (`u_track_b.pending[5]`) | signoff |
| retry turnaround at most 160 CLK_RX cycles | 130 | bench `+test=workload` |
| containers delivered at peak load, 100% | 100% | bench `+test=workload` |
| stop-restart at 16 phases, release within 32 cycles | 64 of 64 pass on the RTL and on the final netlist, release within 20 cycles | tests/stop_restart/results.rst |
| die at most 3,000,000 um2, 1.6:1 at 52% starting utilization | die 2,182.08 x 1,372.14 um (2,994,119 um2), core 1.602:1, 52.1% at the start | signoff, scripts/check_floorplan.tcl |
| pin edges, PHY pin order, macro orientation | as planned | scripts/check_floorplan.tcl |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, no router marker; nothing on TopMetal2 | signoff |
| static IR drop within 3% per rail, fed at the chip's TopMetal2 strap crossings | 0.18% (2.2 mV, VSS) and 0.12% (VDD) at 52.6 mW | signoff |
| TopMetal2 spacing (TM2.bR) | no violation with the chip's straps over the block | scripts/check_tm2.py |
| DRC and LVS | pass, pass | signoff |
| scan, eight balanced chains | 603 flops each (one of 604), four lockup latches timed in shift mode; shift passes through every chain of the final netlist | tests/scan_shift/results.rst |
| four-state check | no unknown control output after reset, on the RTL and the final netlist | tests/four_state/results.rst |
| coverage at least 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff |
| mutants | 29 of 30 caught in the general draw, 16 of 20 in the control draw | signoff |
| planned size | 44,098 cells at synthesis, 34,574 without buffers and ties; 740,919 um2 of cells at the end | signoff |

What closed since run r17: the one pin over capacitance (the delay buffer
SRAM's `B_DOUT[12]`, 65.08 fF against 64), with margins that the ECO stage
now leaves before its detailed routing (run record r18, with three trials
on r17's base that each still missed: t19 and t20 on a flop output's
capacitance, t21 on a buffer's capacitance and on setup). Setup at the slow corner fell from
+0.172 to +0.078 ns and hold at the fast corner from +0.076 to +0.024 ns.
The hold loss has its cause in run record r19: the ECO stage gave the launch
flop of the worst path (`u_pix_a.u_fetch.rd_addr[8]`, to FIFO A1's
`B_ADDR[8]`) the next drive strength for its output's capacitance, which
made its clock-to-output 0.104 ns faster at the fast corner.

## Open items and their causes

Release 1.1: none against the specification's limits. Run r19 reads SIGNOFF
PASS with the release bars and an empty pending list, and every own check
passes. The margins that closed the last capacitance miss lower the odds of a
miss in the ECO stage's routing but do not rule one out (see the weaknesses
below), so a rebuild on another machine or thread count is a new draw and
has to be signed off again.

Release 1.2: none against the specification's limits. Run r20 reads SIGNOFF
PASS for `signoff/rosarno_drx_sync.toml` with the release bars, the frozen
placement, pins and outline of release 1.1, and every own check on the
ECO's netlist passes. Its release run compared its figures with its own
recorded run, since the committed record had no rows of that configuration
before it. Run r20 took the base and its ECO stage from an earlier build of
the same inputs instead of building them again (run record r20).

The detailed router does not keep the wires of unchanged nets as they are.
In run r11 a repaired database routed with its old wires in place stopped on
DRT-1010 and left hundreds of thousands of markers. In the release 1.2 trials
it took such a database without an error, but ripped up and rerouted 191
untouched nets around the new wires, clock trunks among them, and the changed
clock latencies cost 0.3 ns of setup (run record r20). So both ECO steps
remove every wire and route again along the kept global routes.

## Known weaknesses

- Five mutants survive the sign-off draw. The specification's verification
  section shows for each that no input the ports allow changes an output: the
  Gray-to-binary step of the CLK_RX activity counter, the decoder's
  `out_valid` and `out_last` without reset, a request count that no longer
  saturates at three (a count of three never occurs) and a FIFO A bank read
  enable stuck on.
- The bench knows the release of every domain from its model of the reset
  structure, but only in test mode does a case put a marker's first word in
  exactly the first rx cycle after the release. In functional mode the
  boundary is judged whenever a marker falls next to it, which no case forces.
- The lead check is off while the link recovers from lost bursts and after
  the aimed retries of the `retry` run, where new containers wait behind
  retries or fillers by design. The `rotation` run's case of four missed
  markers passes the lead check only because the link and the display happen
  to line up, since the check stays on after that unlock.
- The twelve bench runs take about 33 s in sign-off, most of it in the
  design's gated-clock logic, against a wish of about 15 s.
- The FIFO read bank-select register has no reset. It is loaded on every read,
  so no output depends on its start value.
- The interrupt mask, the status levels and the received flags cross domains
  bit by bit through their own synchronizers, so a multi-bit change can be
  seen for one cycle in a mix of old and new bits. The specification treats
  each bit as an independent level, and the sign-off crossings check does not
  judge reconvergence.
- Global placement runs with the nets between the parser and trackers and
  the FIFO side taken off (a guide), because the placer's fence counted
  every macro against the region and diverged (run record r11). The
  scheduler is not in the guided group, and its stream B picker lands
  between the pillars.
- Setup is repaired to 0.6 ns before routing, and hold repair may not take a
  path below that, so most hold buffers come from the ECO stage.
- The trees are balanced on placement estimates with chains of
  `sg13g2_buf_1` (705 buffers in r15 to r18), which the ECO stage trims on the
  extracted wires (63 removed in each). The chains' delay moves with the
  corner more than the wire-dominated branches do, and the clock network
  takes 23.2 of the 52.6 mW (r18).
- The ECO stage routes every net again in detail, and a net's wire then
  changes by chance: across r17's base and ECO results, unchanged nets of more
  than 10 fF stayed within a ratio of 1.30 in 99 cases of 100, but single nets
  grew by up to 1.89, and in three trials one net each ended just over its
  capacitance limit (runs/r18.rst). flow/cap_split.tcl therefore works with
  margins before the routing: SRAM outputs above 70% of their 64 fF limit are
  split, and standard cells above 70% of a capacitance or slew limit take the
  next drive strength. A margin lowers the odds of a miss but does not rule
  one out, and a routed database cannot be repaired without routing it again
  (run record r11).
- The split and upsizing steps run after the repair and read the nets that
  the repair has just buffered with the parasitics of the whole net as
  extracted, so they act on some nets that are not near a limit (one with
  its loads 4 um away). A split buffer sits at the midpoint of the driver and
  the far loads, without regard to timing. Their re-read of the slow corner's
  parasitics warns about the nets that the stage's clock trim removed
  (STA-1650, STA-1651). The count of drivers that the upsizing step leaves
  counts pins, so a driver is counted again at each further pin.
- The upsizing step looks only at capacitance and slew. A flop that it
  upsizes launches faster, and the stage's hold repair sees that only on the
  global-route estimate, before the reroute. Release 1.1's worst hold path
  came from this (+0.024 ns at the fast corner, from +0.169 ns on the same
  path in r17; run record r19), and the same step upsized
  `u_pix_a.u_fetch.rd_addr[6]` and `[7]` as well.
- Release 1.2's ECO builds the write and read decode of bit 31 and the ID
  read from the buffered address and control ports, since it cannot reuse
  the synthesized decoder's internal nets. Its 42 gates are three more than
  the 39 in the new flops' cones of the patched synthesis (eight of those are
  buffers that the flow removes).
- The ECO puts each new flop after the nearest flop of its clock in the
  chain it joins, which can be far away: `u_pix_a.vsync_low_q` sits by the
  timing copy and follows `u_pix_a.u_unpack.v_sync_q[0]` in chain 6, about
  0.9 mm away, so its scan input net is that long.
- The ECO's full reroute needs antenna diodes like any full routing (79 in
  run r20, in three rounds). They are physical cells, which sign-off's count
  of added cells leaves out, as it does the fill.
- Some cells near a limit have no larger size in the library
  (`sg13g2_a221oi_1`, `sg13g2_nand3_1`, `sg13g2_o21ai_1`). Among them are the
  drivers of `u_track_b.pending`: its flops sit about 400 um from the logic
  that feeds them, so a one-sized and-or-invert gate drives the whole wire
  (118 fF). Its rising edge, whose pull-up has three transistors in series,
  is the slow one: 2.33 ns against 1.14 ns falling at the slow corner, read
  with OpenSTA on r17's layout and sign-off parasitics for `pending[5]`.
  Sign-off read 2.322 ns there in r17 (2.345 in trial t19) against the pin's
  limit of 2.507 ns.
- Every `repair_design` and `repair_timing` call on the extracted wires
  prints EST-0027 ("no estimated parasitics. Using wire load models."): the
  nets that a repair makes have no wires until they are routed, which is why
  the stage repairs them once more on the global routes.
- On the extracted wires the ECO stage's setup repair cannot rebuffer
  (RSZ-0075, "makeBufferedNet failed", on every try in run r14), so it
  repairs mostly by sizing.
- The detailed placement optimizer is off: on the legal placement it stops
  with DPL-0201 and "bad optional access" (run record r11).
- The kit's TM2.bR check in its DRC deck does not flag two 6 um TopMetal2
  lines 4 um apart over 60 um (the derived wide part shares its edges with the
  line). The block draws no TopMetal2, and the project's own check
  (scripts/check_tm2.py) measures the rule with the chip's straps as the
  integration notes place them.
- Metal5 straps run only over the SRAMs, since over the standard cells they
  would run parallel to the rails and the grid tool refuses them; the rails
  join the TopMetal1 straps directly.
- The hand-off Liberty models list VDD and VSS as plain input pins, and each
  corner's SPEF belongs to the physical netlist.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification, the interface specification, the integration notes and the design review table |
| rtl/ | SystemVerilog, one module per file; `design.json` lists them |
| tb/ | the self-checking top-level testbench of the sign-off bench |
| model/ | the bit-accurate Python reference model, its vector generator and self-test, the link budget script, and two Murphi models |
| tests/ | golden vectors (tests/cases), unit tests, the stop-restart, four-state and scan shift simulations, the netlist tools they share, and the layout checks' doctored inputs |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration, our floorplan, macro, pin, grid, scan, clock-tree and routing hooks, the ECO stage and the hand-off target |
| eco/ | release 1.2's functional ECO: RTL and testbench patches, the make targets of the patched copy and of the layout ECO, its two scripts, release 1.1's database checksum, and the ECO run's own-check tables |
| scripts/ | the test and sign-off commands, the placed-design and final-layout checks, and the hand-off scripts |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the sign-off configurations (the design and release 1.2's ECO) and the specification's locked limits |

## Running

The test command is `make test` (scripts/test.sh). It runs, in three lanes at
pinned thread counts, the sign-off groups that need only the sources, the
model self-test, the unit tests, the stop-restart and four-state simulations,
the flow through placement with its checks and `signoff run --early`, and
release 1.2's patched copy with the lock, design and bench groups of its
configuration, and ends with a line of passed and failed steps (14). A clean
clone of commit 8c0bb46 passed all 14 in CI's setting (TEST_CORES=12), beside
two sign-off runs on the same machine.

`make signoff` runs the whole flow to the final layout (synthesis, floorplan,
scan, placement, clock trees, global and detailed routing with antenna repair,
fill and GDS), the ECO stage (`make eco`, one round; `make eco
ECO_ROUNDS=2` runs two, and `make eco-round ECO_FROM=... ECO_VARIANT=...`
one from a named variant), then `signoff run
signoff/rosarno_drx.toml --record`, which writes runs/signoff.csv, and the
project's own checks on the final layout (scripts/signoff.sh): the floorplan
targets, the clock-tree insertion and skew at both corners, clock nets across
the FIFO pillars, TopMetal2 spacing with the chip's straps, the IR feed
points, and the scan shift, four-state and stop-restart simulations on the
final netlist. Each own check is also run on a doctored input that must
fail. It fails if any step fails, and it runs outside CI. Run r18 took 49
minutes to the base GDS, 34 for one ECO round with its report and GDS, and 49
for sign-off and the own checks, with the flow on twelve threads (its pinned
count, `NUM_CORES` in flow/config.mk) from a clean clone. Release run r19
took 54, 42 and 60 minutes (two sign-off runs), beside other runs on the same
machine.

`make release RUN=rNN` is the release run. After the flow it runs
`signoff run --record` on its own, since the signoff command compares a
release run's figures with the record and refuses both flags in one run,
then `signoff run --release` (nothing may be open, and the figures must lie
within 2% of the committed record) beside the own checks, and
`make handoff` with the recorded run's extraction. The run writes its results
only under build/: the netlist simulations' records and tables in
build/results/NAME, and the sign-off figures in build/results/signoff.csv
(the signoff command writes runs/signoff.csv, and scripts/signoff.sh puts the
committed file back when it was clean before the run), so the hand-off
manifest is made from a clean work tree. `make results` then copies those
files over the committed tables (tests/NAME/results.json and .rst,
runs/signoff.csv), to be committed with the run's record.

Release 1.2 is a functional ECO on release 1.1's routed database (the
specification, Sync polarity ECO). `make sync-src` copies rtl/ and tb/ to
build/sync/src and applies the patches in eco/, `make sync-synth` synthesizes
the copy with the base's synthesis, `make sync-layout` runs the ECO on
`build/flow/results/.../eco/6_final.odb` into the variant `sync`, and
`make sync-release RUN=rNN` runs the whole chain from a clean checkout: the
base flow and its ECO stage, a check of the base database's checksum against
release 1.1's (eco/release_1.1.sha1; the base is signed off again when they
differ), the patched copy, its synthesis and the layout ECO, then
`signoff run signoff/rosarno_drx_sync.toml --release --record` and the own
checks on the ECO's final netlist, with results under build/sync
(`make results BUILD_ROOT=build/sync RESULTS_DEST=eco/results` copies them).

`make handoff RUN=r19` writes the hand-off views of the final layout into
build/handoff/views (GDS, abstract LEF, three netlists, the pin table, SPEF
and Liberty for the slow, typical and fast corners with the extraction that
sign-off times at each, both modes' SDC and the stop-restart results) with a
manifest, and reads every view back. `make integration-figures RUN=r19`
writes the tables of the integration notes from the final layout.

Other targets: `make place` (synthesis to detailed placement in build/flow),
`make cts`, `make grt`, `make route`, `make finish`, `make eco`, `make bench`,
and `make model` (the Murphi models, outside CI).

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and for `make model` the Debian
package `rumur` and a C compiler.
