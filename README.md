# Rosarno-DRX

Rosarno-DRX is the ASA Motion Link display receiver of a vehicle display
bridge, in IHP SG13G2. It takes the PHY's 32-bit downlink on the recovered
120 MHz clock, finds superframes, descrambles and corrects each RS(240,232)
codeword, files video containers by sequence number into two SRAM FIFOs,
requests lost containers in a TDD uplink window, and drives two RGB panels
(1920x720 at 99 MHz and 1280x480 at 45 MHz). It has five asynchronous clocks,
APB registers and seven two-port SRAMs, and it is one flat level,
`rosarno_drx`.

![final layout, run r17](runs/r17_final.png)

The release is 1.0 (tag `v1.0`, run r13). Since then the clock trees are
balanced by subtree, the SRAM clocks lead by 0.2 ns, slow SRAM inputs get
buffers, and the ECO stage trims the trees' delay chains on the extracted
wires, keeps the base's global routes for every net it does not change
(run record r16), and splits long nets that its repair leaves over the
capacitance limit. Run r17 (runs/r17.rst) built this layout with one `make
signoff` from a clean clone at commit 1a33233. The design is **not signed
off**: sign-off read SIGNOFF FAIL on a single item, one pin over capacitance
at the slow corner (the delay buffer SRAM's read data output `B_DOUT[12]`,
65.08 fF against the SRAM's 64 fF), which this commit lists as pending.
Setup and hold are met at every corner and in both modes (+0.172 ns of
setup at the slow corner, +0.076 ns of hold at the fast one), and every
other sign-off group and every own check passed. The RTL is
frozen (see the specification, RTL freeze).

## Targets and results

Every figure is from run r17 (runs/r17.rst, runs/signoff.csv) unless the
last column names another source.

| target (the specification's limit) | measured | from |
|---|---|---|
| setup at the slow corner, 3% uncertainty, 5% OCV | +0.172 ns (`u_fifo_a.g_bank[3]` read data to `u_pix_a.u_unpack.data_q[26]`); typical +2.165 ns, fast +3.072 ns; shift mode +10.049 ns | signoff |
| hold at every corner, 50 ps | +0.076 ns at fast, +0.111 ns at typical, +0.180 ns at slow | signoff |
| PHY, display and APB port budgets, port skew | met; port registers within 0.108 ns of their clock's mean | signoff |
| CLK_RX insertion at most 2.7 ns | 2.396 ns at most at slow, 1.094 ns at fast | scripts/check_clock_tree.tcl |
| skew within 0.6 ns in each domain, macros included | 0.417 ns in CLK_RX, 0.380 in CLK_PIXA, 0.276 in CLK_PIXB, 0.205 in PCLK, 0.007 in CLK_REF at slow; 0.183 at most at fast | scripts/check_clock_tree.tcl |
| clock-pin slew at typical, 150 ps | met, 57.0 ps at most (figure `clock_slew_ps`) | signoff |
| slew, capacitance, fanout | slew and fanout met; **1 pin over capacitance at slow: the delay buffer SRAM's `B_DOUT[12]`, 65.08 fF against 64** (pending) | signoff |
| retry turnaround at most 160 CLK_RX cycles | 130 | bench `+test=workload` |
| containers delivered at peak load, 100% | 100% | bench `+test=workload` |
| stop-restart at 16 phases, release within 32 cycles | 64 of 64 pass on the RTL and on the final netlist, release within 20 cycles | tests/stop_restart/results.rst |
| die at most 3,000,000 um2, 1.6:1 at 52% starting utilization | die 2,182.08 x 1,372.14 um (2,994,119 um2), core 1.602:1, 52.1% at the start | signoff, scripts/check_floorplan.tcl |
| pin edges, PHY pin order, macro orientation | as planned | scripts/check_floorplan.tcl |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5, no router marker; nothing on TopMetal2 | signoff |
| static IR drop within 3% per rail, fed at the chip's TopMetal2 strap crossings | 0.18% (2.2 mV, VSS) and 0.12% (VDD) at 52.5 mW | signoff |
| TopMetal2 spacing (TM2.bR) | no violation with the chip's straps over the block | scripts/check_tm2.py |
| DRC and LVS | pass, pass | signoff |
| scan, eight balanced chains | 603 flops each (one of 604), four lockup latches timed in shift mode; shift passes through every chain of the final netlist | tests/scan_shift/results.rst |
| four-state check | no unknown control output after reset, on the RTL and the final netlist | tests/four_state/results.rst |
| coverage at least 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff |
| mutants | 29 of 30 caught in the general draw, 16 of 20 in the control draw | signoff |
| planned size | 44,098 cells at synthesis, 34,574 without buffers and ties; 739,822 um2 of cells at the end | signoff |

What closed since run r15: setup at the slow corner (-0.146 ns at two
uplink paths, now +0.172 ns), and the three capacitance misses at flops
(313 fF against 300). The ECO stage's repair on the extracted wires now
holds through routing (run record r16). Hold at the fast corner rose from
+0.042 to +0.076 ns.

## Open items and their causes

- Capacitance, one pin at the slow corner: the delay buffer SRAM's read data
  output `B_DOUT[12]`, 65.08 fF against the SRAM's 64 fF (run r17; pending).
  The ECO stage keeps the global route of every net it does not change, but
  its detailed router routes every net again along those routes, and this
  wire came out 14% heavier than in the base (47.2 to 53.9 fF before the slow
  corner's scaling). In the base the net was at about 89% of the limit, which
  the repair's own estimate did not flag, and the split step acts only on nets
  already over the limit. A trial that split every net within 15% of its
  limit before the repair caught this net but took setup to -0.087 ns in the
  stage's own timing after routing (134 splits; runs/r17.rst, Next attempt),
  so it was not committed; the record names what is left to try.

The detailed router does not keep the wires of unchanged nets: a repaired
database routed with its old wires in place stopped on DRT-1010 and left
hundreds of thousands of markers (run record r11), so the ECO stage destroys
every wire and reroutes along the kept global routes. Setup held through that
(r16 and r17), but a net's wire can change by some percent.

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
  `sg13g2_buf_1` (705 buffers in r15 to r17), which the ECO stage trims on the
  extracted wires (63 removed in each). The chains' delay moves with the
  corner more than the wire-dominated branches do, and the clock network
  takes 23.2 of the 52.5 mW (r17).
- The ECO stage's split step (flow/cap_split.tcl) runs after the repair
  and reads the nets that the repair has just buffered with the parasitics
  of the whole net as extracted, so in r17 it split some nets that were not
  over the limit (one with its loads 4 um away). It places the buffer at the
  midpoint of the driver and the far loads, without regard to timing.
- Every `repair_design` and `repair_timing` call on the extracted wires
  prints EST-0027 ("no estimated parasitics. Using wire load models."): the
  nets that a repair makes have no wires until they are routed, which is why
  the stage repairs them once more on the global routes.
- In r17 sign-off's worst slew at the slow corner is the D input of
  `u_track_b.pending[5]`, 2.322 ns against that pin's 2.507 ns; it passes,
  and the cause of so slow an edge was not looked into.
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
| scripts/ | the test and sign-off commands, the placed-design and final-layout checks, and the hand-off scripts |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the sign-off configuration and the specification's locked limits |

## Running

The test command is `make test` (scripts/test.sh). It runs, in three lanes at
pinned thread counts, the sign-off groups that need only the sources, the
model self-test, the unit tests, the stop-restart and four-state simulations,
and the flow through placement with its checks and `signoff run --early`, and
ends with a line of passed and failed steps (12). A clean clone of commit
70b0dc9 passed all 12 in 18 minutes at TEST_CORES=4; CI sets TEST_CORES=12.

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
fail. It fails if any step fails, and it runs outside CI. Run r16 took 75
minutes to the base GDS (with the test command running beside it for 24 of
them), 52 for one ECO round and 48 for sign-off and the own checks, on eight
threads from a clean clone.

`make handoff RUN=r17` writes the hand-off views of the final layout into
build/handoff/views (GDS, abstract LEF, three netlists, the pin table, SPEF
and Liberty for the slow, typical and fast corners with the extraction that
sign-off times at each, both modes' SDC and the stop-restart results) with a
manifest, and reads every view back. `make integration-figures RUN=r17`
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
