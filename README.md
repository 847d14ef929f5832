# Rosarno-DRX

Rosarno-DRX is the ASA Motion Link display receiver of a vehicle display
bridge, in IHP SG13G2. It takes the PHY's 32-bit downlink on the recovered
120 MHz clock, finds superframes, descrambles and corrects each RS(240,232)
codeword, files video containers by sequence number into two SRAM FIFOs,
requests lost containers in a TDD uplink window, and drives two RGB panels
(1920x720 at 99 MHz and 1280x480 at 45 MHz). It has five asynchronous clocks,
APB registers and seven two-port SRAMs, and it is one flat level,
`rosarno_drx`.

![final layout of release 1.6, run r39, spare clusters marked in black](runs/r39_final.png)

## Releases

| release | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 1452b79 | r13 | SIGNOFF OPEN | first release: routed GDS, hand-off views and integration notes; setup, clocks and electrical open on the pending list |
| 1.1 | 9fe9494 | r19 | SIGNOFF PASS, release bars | closure of 1.0's misses (runs r14 to r18): balanced clock subtrees, SRAM clock lead, ECO stage on the extracted wires with margins before its reroute; release target and own-check results under build/ |
| 1.2 | 8c0bb46 | r20 | SIGNOFF PASS, release bars | sync polarity for each panel and ID `32'h5244_5802`, as a functional ECO on release 1.1's routed database (the specification, Sync polarity ECO) |
| 1.2 | 9225ea5 | r21 | SIGNOFF PASS, release bars, both configurations | the same databases as r19 and r20, built and signed off by one `make release` from the sources, with release 1.2's hand-off views |
| 1.3 (not signed off) | d937ee9 | r24 | base configuration SIGNOFF PASS, release bars; release 1.3 SIGNOFF FAIL on the record bar alone (setup +0.272 ns against run r23's recorded +0.050) | clock power: release 1.3's clock plan and ECO stage, and release 1.2's ECO on that base with edge buffers on slow start drivers; 43.40 mW at the workload against release 1.1's 52.59 |
| 1.3 | 381dcfd | r25 | SIGNOFF PASS, release bars, both configurations | the sources of d937ee9, built and signed off by one `make release` from a clean clone; the databases of r24 to the byte, compared with r24's record rows; release 1.3's hand-off views |
| 1.4 (not signed off) | 73204bd | r26 | trial base: SIGNOFF FAIL on grid and ir alone (2,318 spare supply pins on no net, fixed in b1b805b); no release run yet | spare cells for metal-only changes (the specification, Spare cells), and a metal-only trial on that base (runs/r26.rst) |
| 1.4 (not signed off) | 2822427 | r28 | first release run: base SIGNOFF PASS in its recorded run, FAIL in the release run on the record bar alone (`excepted_endpoints` 12,486 against run r26's 12,490); release 1.4 SIGNOFF FAIL on `cells_added` alone (68 of at most 64); hand-off SDC read-back failed on the spare flops' tied clock pins; fixes in 5d6cec2 and r28's base rows in runs/signoff.csv | the spare cells of r26 with the ECO stage's rule for long flop nets (runs/r28.rst) |
| 1.4 | c4420ec | r30 | SIGNOFF PASS, release bars, both configurations | the sources of r28 with the fixes of 5d6cec2, built and signed off by one `make release` from a clean clone; the base databases of r28 to the byte, compared with r28's record rows; release 1.4's hand-off views |
| 1.5 (not signed off) | 89231c9 | r33 | SIGNOFF PASS with the release bars in all three configurations; `make release` FAIL on release 1.5's own floorplan and clock tree checks alone, which failed its four spare flops in use (fixed in b493500 and 262d9f1); its hand-off manifest not clean (own record rows in the work tree) | data-enable polarity (`CTRL` bits 2 and 3) and ID `32'h5244_5803` in metal alone on release 1.4's final database, from 16 spares, 74 nets rerouted (the specification, Data-enable polarity; runs/r33.rst) |
| 1.5 | e099b56 | r34 | SIGNOFF PASS, release bars, all three configurations; every own check passed | the sources of 89231c9 with the check fixes of 262d9f1 and r33's record rows, built and signed off by one `make release` from a clean clone; every database r33's to the byte; release 1.5's hand-off views (runs/r34.rst) |
| 1.6 (not signed off) | b9917d3 | r38 | SIGNOFF PASS in the recorded run and with the release bars (record against its own recorded run); own checks 6 of 8: the spare report and the hand-off's read-back of it fail on one spread cluster, so no hand-off manifest | four receiver mends, two restored checks, a new layout from the sources with a new clock plan for the large CLK_RX gates (runs r35 to r38, the specification, Release 1.6) |
| 1.6 | 99596b8 | r39 | SIGNOFF PASS, release bars; every own check passed | the sources of r38 with the spare cells on legal sites and held in place from global placement on (bee651c), built and signed off by one `make release` from a clean clone; release 1.6's hand-off views (runs/r39.rst) |

Release 1.6 (four mends of the receiver and two restored checks, laid out
anew) is built at commit 99596b8 with run r39 (runs/r39.rst): one `make
release` in a clean clone with an empty build folder built the layout and
signed it off with the release bars, and every own check passed on the
final netlist, the spare report, the clock tree check at each corner's own
wires and stop-restart (64 of 64) among them. Its hand-off manifest
(runs/r39_handoff_manifest.tsv) names a clean work tree. Figures: 43.473 mW,
setup +0.25569 ns, hold +0.11433 ns, DRC and LVS clean.

Release 1.5 (data-enable polarity, in metal alone on release 1.4) is built
at commit e099b56 with run r34 (runs/r34.rst), where the ECO makefiles and
scripts of eco/ are still part of the build. One `make release` there, in a
clean clone with an empty build folder, built the base, release 1.4 and
release 1.5 and signed off all three with the release bars; every own check
passed on the three final netlists, and the three hand-off manifests name a
clean work tree. Its databases are run r33's to the byte (base 4430129f4a24,
ECO stage 3720a552d8d5, release 1.4 fa97bc634dd0, release 1.5
cf8f95f92858): release 1.5 at 43.380 mW, setup +0.34371 ns and hold
+0.12975 ns, from 16 spares with no cell added, moved or removed and 74 nets
rerouted. The first release run of release 1.5, r33 (runs/r33.rst), failed
two of its own checks on the spare flops in use, which 262d9f1 fixed.

Release 1.4 (spare cells for metal-only changes) is built from commit
c4420ec with run r30 (runs/r30.rst): one `make release` there signed off the
base (43.339 mW, setup +0.13811 ns, hold +0.13145 ns) and release 1.4
itself, release 1.2's sync polarity ECO on that base (43.372 mW, setup
+0.34371 ns, hold +0.12975 ns), with the release bars. The first release run
of release 1.4, r28 (runs/r28.rst), failed on three items, which commit
5d6cec2 and r28's record rows answered. On the trial base r26, the
metal-only trial (`make trial`) made CTRL bit 2 a scratch bit from four
spares with no cell added, moved or resized (runs/r26.rst).

Release 1.3 (clock power) is built from commit 381dcfd with run r25
(runs/r25.rst): one `make release` there signed off both configurations
with the release bars, release 1.3 itself at 43.40 mW, setup +0.272 ns,
hold +0.136 ns, with its hand-off manifest runs/r25_sync_handoff_manifest.tsv.

Releases 1.1 and 1.2 are built from their commits in the table. Release
1.2's reference build is commit 9225ea5 with run r21 (runs/r21.rst): one
`make release` there built both configurations with SIGNOFF PASS and the
release bars, on the databases of runs r19 and r20 to the byte (sha1
2e935caebc59 for release 1.1, 56047697ea03 for release 1.2). The RTL is
frozen for releases 1.1 to 1.5 (the specification, RTL changes), and
release 1.2 changes it only through the patches of its ECO, which keeps the
pins, outline and placement of the base below it. Run r24, the first release run of release 1.3, read
SIGNOFF FAIL in release 1.3 on the record bar alone, since the committed
record was then run r23's, from before the edge buffers (runs/r24.rst).

## Targets and results

Every figure is release 1.6's from release run r39 (runs/r39.rst): its
recorded sign-off, its release bars and its own checks, all of which
passed. Release 1.5's figures are in runs/r34.rst and runs/r33.rst, release
1.4's in runs/r30.rst, release 1.3's in runs/r25.rst and release 1.2's in
runs/r21.rst.

| target (the specification's limit) | measured | run |
|---|---|---|
| power at the workload, goal at most 44.0 mW | 43.473 mW (clock group 14.078) | r39 |
| setup at the slow corner, 3% uncertainty, 5% OCV (goal +0.078 ns) | +0.256 ns | r39 |
| hold at every corner, 50 ps (goal +0.024 ns) | +0.114 ns at the fast corner | r39 |
| PHY, display and APB port budgets, port skew | met, port registers within 0.089 ns of their clock's mean | r39 |
| CLK_RX insertion at most 2.7 ns, at each corner's wires | 2.448 ns at the slow corner, 1.050 ns at the fast one | r39, clock tree check |
| skew within 0.6 ns in each domain, macros included | CLK_RX 0.587, CLK_PIXA 0.275, CLK_PIXB 0.264, PCLK 0.163, CLK_REF 0.013 ns at slow, 0.219 at most at fast | r39, clock tree check |
| clock-pin slew at typical, 150 ps | 82.9 ps at most | r39 |
| slew, capacitance, fanout | met at every corner; closest an SRAM address at 0.540 ns of 0.595 (slew, slow), an SRAM output at 45.2 fF of 64 and fanout 8 of 8 | r39 |
| retry turnaround at most 160 CLK_RX cycles | 130 | r39 |
| containers delivered at peak load, 100% | 100% | r39 |
| stop-restart at 16 phases, release within 32 cycles | 64 of 64 on the final netlist, release within 20 | r39 |
| die at most 3,000,000 um2, 1.6:1 at 52% start | 2,994,119 um2 (2,182.08 x 1,372.14 um), core 1.602:1, 52.1% at the start | r39 |
| pin edges, PHY pin order, macro orientation | as planned; pins and outline as release 1.5's (the hand-off pin table is release 1.5's to the byte) | r39 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5, no routing violation, nothing on TopMetal2 | r39 |
| static IR drop within 3% per rail | 0.118% (VSS), 0.100% (VDD) at 43.5 mW | r39 |
| TopMetal2 spacing (TM2.bR) with the chip's straps | no violation | r39 |
| DRC and LVS | pass, pass | r39 |
| scan, eight balanced chains | 604 to 607 flops, shift passes every chain of the final netlist | r39 |
| four-state check | no unknown control output after reset, final netlist | r39 |
| spare cells, each cell within 40 um of its cluster | 66 clusters complete, farthest cell 18.1 um from its cluster, farthest cluster 26.3 um from the plan, every logic cell within 214.5 um of each spare type | r39 |
| coverage at least 90% of lines and branches | 99.6% and 99.2% | r39 |
| mutants | 29 of 30 (general draw), 16 of 20 (control draw); survivor 112 not equivalent and without a bench case (Open items) | r39 |
| planned size | 44,338 cells at synthesis, 740,908 um2 of cells at the end | r39 |

## Open items

- Mutant 112 of release 1.6's sign-off draw (`u_parser.pointer_usable_q` held at 1) survives the bench and is not equivalent: a good codeword with a malformed pointer word while the parser is lost tells it apart, and the bench sends no such word (the specification, Mutants). The bench case is not written yet.
- Release 1.6's record bar is compared with its own recorded run (r39), a weaker bar than a comparison with an earlier run: the committed rows of `rosarno_drx` were those of other layouts (run r30's, then run r38's, whose spare cells were placed another way), and they were dropped before the run. r39's rows are now the record.
- CLK_RX's skew at the slow corner, 0.587 ns of the 0.6 ns allowed, has the least margin of the clock targets: the earliest sink is an SRAM clock pin, the latest registers of `u_track_b` (runs/r39.rst, Clock trees).
- Release 1.6 reads the same ID as release 1.5 (`32'h5244_5803`), so software cannot tell the two apart by the ID.
- A read of `STATUS`, `IRQ_STATUS`, `SNAPSHOT` or a counter shows the state from before a PCLK stop when PCLK stops after the edge that ends its setup phase (the interface specification, Reads after a PCLK stop).
- A panel with an active-low data enable sees DE asserted (low) while its pixel domain is in reset and from reset until its stream is first enabled (the interface specification, Data-enable polarity).
- The own netlist simulations (stop-restart, four-state, scan shift) run with the polarity bits at reset; active-low DE is simulated on the RTL bench and its mutants (tests/de_mutants).
- The mask-layer comparison (tests/mask_layers) judges a metal-only change against its start and does not run for release 1.6, which is a new layout.
- The metal-only trial's grid, IR drop, goals and function groups have not been run (runs/r26.rst); it runs at commit e099b56.
- A detailed-router run on a loaded routed database reports hundreds of markers before any change (928 in its first iteration on run r27's ECO result, nearly all Metal1 spacing at clock buffers' pins) and reroutes neighbours to clear them, so no routing round after the ECO stage is used (runs/r28.rst).
- The base router runs Metal2 over the open pins of unused spares. A metal-only change therefore routes again the nets whose wires cover the pins it uses (five nets in the trial, runs/r26.rst, Metal-only trial; twelve in release 1.5, runs/r33.rst), and such nets count as rerouted.
- The reach of the spares is judged on the logic cells; 52 repair buffers in channels without logic lay beyond 250 um of any cluster in run r26 (up to 337 um).
- The timing ECO stage upsizes for capacitance and slew without regard to hold. Hold-aware upsizing is not done (run record r19, Worst hold path).
- Runs r25 and r34 repeat earlier runs' databases to the byte at the flow's pinned twelve threads on machines of one kind; no other thread count or machine kind was tried.

## Running

`make test` (scripts/test.sh) is the test command, which CI runs through
`.ci/run` with `TEST_CORES=12`. In three lanes it runs the sign-off groups
that need only the sources (bench, coverage and mutants among them), the
mutants of the data-enable polarity logic (tests/de_mutants), the model
self-test, the unit tests, the stop-restart and four-state simulations, and
the flow through placement with its checks (the spare report on the placed
database among them), `signoff run --early` and the scan shift, and it ends with a line of passed and failed steps (13).

`make signoff` (scripts/signoff_levels.sh) builds every level from the
sources: the flow (`make finish`) and its timing ECO stage (`make eco`).
It then signs off `signoff/rosarno_drx.toml` with `signoff run --record` and
runs the project's own checks on the final netlist (scripts/signoff.sh):
floorplan targets, clock-tree insertion and skew at each corner's wires,
clock nets across the FIFO pillars, TopMetal2 spacing, IR feed points, the
spare report (scripts/spare_report.py: clusters, cell types, reach and
share), each also on a doctored input that must fail, and the scan shift,
four-state and stop-restart simulations. It also writes the clock network
power table from the recorded run (scripts/clock_power.py), prints a verdict
line and fails when any check fails. Logs are in build/logs. It runs outside
CI.

`make release RUN=rNN` does the same with a recorded sign-off run, then
`signoff run --release` (nothing may be open, figures within 2% of the
committed record) beside the own checks, and the hand-off views with the
recorded run's extraction. Results go only under build/, so the manifest is
made from a clean work tree, and `make results` copies them over the
committed tables.

Releases 1.2 to 1.5 were built as ECOs on a routed base, by the makefiles,
scripts and patches in eco/ (the sync polarity ECO, the metal-only trial and
the data-enable change), which are no longer part of the build or of CI.
They run at commit e099b56, where `make release` builds the base, release
1.4 and release 1.5 and signs off all three.

Other targets: `make place`, `cts`, `grt`, `route` and `finish` (the flow in
build/flow), `make eco ECO_ROUNDS=2`, `make eco-round ECO_FROM=... ECO_VARIANT=...`,
`make bench`, `make handoff RUN=rNN` (views, manifest and read-back),
`make integration-figures RUN=rNN` (tables of the integration notes), and
`make model` (the Murphi models, outside CI). `make finish DRX_CLOCK_PLAN=1.2`
builds the base with the clock trees of releases 1.1 and 1.2 (with release
1.3's ECO stage after it, so not their databases).

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
where only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and for `make model`
the Debian package `rumur` and a C compiler.

## Known limitations

Limits of the design, its bench and its checks are listed in the Rosarno-DRX
specification, section Known limitations, and what the chip's integrator must
know in the Rosarno-DRX integration notes, section Known limitations. The
behaviour of the flow and the router is described in the run record that
found it:

- run record r11, sections Placement, Detailed placement optimizer and Incremental ECO trial
- run record r13 (hold buffers left to the ECO stage) and r14, section ECO stage
- run record r15, sections Sign-off and Second ECO round, trial
- run record r16, section What changed against r15, and r17, section Sign-off
- run record r18, sections Trials before this run and What the margins do not cover
- run record r19, section Worst hold path
- run record r20, sections The change on the layout, Trials of the routing step and Sign-off
- run record r22, sections Sign-off and A second ECO round, and r23, sections Trials before this run and What was not done
