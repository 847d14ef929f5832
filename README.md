# Rosarno-DRX

Rosarno-DRX is the ASA Motion Link display receiver of a vehicle display
bridge, in IHP SG13G2. It takes the PHY's 32-bit downlink on the recovered
120 MHz clock, finds superframes, descrambles and corrects each RS(240,232)
codeword, files video containers by sequence number into two SRAM FIFOs,
requests lost containers in a TDD uplink window, and drives two RGB panels
(1920x720 at 99 MHz and 1280x480 at 45 MHz). It has five asynchronous clocks,
APB registers and seven two-port SRAMs, and it is one flat level,
`rosarno_drx`.

![final layout of release 1.4, run r30, spare clusters marked in black](runs/r30_final.png)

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

Release 1.4 (spare cells for metal-only changes) is the current release,
and its reference build is commit c4420ec with run r30 (runs/r30.rst). One
`make release` there, in a clean clone with an empty build folder, built
every level and signed off both configurations with the release bars: the
base configuration (the base flow with 61 clusters of spare cells, 1,281
cells, and the timing ECO stage) at 43.339 mW, setup +0.13811 ns,
hold +0.13145 ns, and release 1.4 itself (release 1.2's sync polarity
ECO on that base) at 43.372 mW, setup +0.34371 ns, hold
+0.12975 ns, against its goals of at most 44.0 mW, +0.078 ns and +0.024
ns. Every own check passed on both final netlists, the spare report among
them. The base databases are run r28's to the byte (sha1 4430129f4a24 for
the base flow, 3720a552d8d5 for the ECO stage), and the base's record rows
are run r28's; release 1.4's database is fa97bc634dd0, and its record bar
compared with its own recorded run. Its hand-off views are made by `make
release` at that commit under build/sync/handoff/views, with the manifest
runs/r30_sync_handoff_manifest.tsv and the spare table under views/spares.
The first release run of release 1.4, r28 (runs/r28.rst), failed on three
items, which commit 5d6cec2 and r28's record rows answered. On the trial
base r26, the metal-only trial (`make trial`) made CTRL bit 2 a scratch
bit from four spares with no cell added, moved or resized (runs/r26.rst;
run r29 with the router's patches held passed routing and DRC).

Release 1.5 (data-enable polarity, in metal alone) has no signed-off
release run yet. Its release run r33 (runs/r33.rst), from a clean clone of
89231c9, built every level and read SIGNOFF PASS with the release bars in
the base configuration, release 1.4 and release 1.5 (43.380 mW, setup
+0.34371 ns, hold +0.12975 ns, no cell added, moved or removed, 74 nets
rerouted of at most 200), but two own checks of release 1.5 failed on its
spare flops in use, a fault of the checks that 262d9f1 fixes, and its
hand-off manifest names a modified work tree. A release run at a commit
with those fixes and r33's committed record rows is still to be made.

Release 1.3 (clock power) is built from commit 381dcfd with run r25
(runs/r25.rst): one `make release` there signed off both configurations
with the release bars, release 1.3 itself at 43.40 mW, setup +0.272 ns,
hold +0.136 ns, with its hand-off manifest runs/r25_sync_handoff_manifest.tsv.

Releases 1.1 and 1.2 are built from their commits in the table. Release
1.2's reference build is commit 9225ea5 with run r21 (runs/r21.rst): one
`make release` there built both configurations with SIGNOFF PASS and the
release bars, on the databases of runs r19 and r20 to the byte (sha1
2e935caebc59 for release 1.1, 56047697ea03 for release 1.2). The RTL is
frozen (the specification, RTL freeze), and release 1.2 changes it only
through the patches of its ECO, which keeps the pins, outline and placement
of the base below it. Run r24, the first release run of release 1.3, read
SIGNOFF FAIL in release 1.3 on the record bar alone, since the committed
record was then run r23's, from before the edge buffers (runs/r24.rst).

## Targets and results

Every figure is release 1.5's (``rosarno_drx_de``) from release run r33's
recorded sign-off and own checks (runs/r33.rst). Sign-off passed there with
the release bars; the clock tree and floorplan figures come from the fixed
checks of 262d9f1 run on r33's database outside the release run, and
release 1.5 is not yet signed off (Open items). Release 1.4's figures are in
runs/r30.rst, release 1.3's in runs/r25.rst and release 1.2's in
runs/r21.rst.

| target (the specification's limit) | measured | run |
|---|---|---|
| power at the workload, release 1.5's goal at most 44.0 mW | 43.380 mW (clock group 13.913) | r33 |
| setup at the slow corner, 3% uncertainty, 5% OCV | +0.344 ns | r33 |
| hold at every corner, 50 ps | +0.130 ns at the fast corner | r33 |
| PHY, display and APB port budgets, port skew | met, port registers within 0.110 ns of their clock's mean | r33 |
| CLK_RX insertion at most 2.7 ns | 2.489 ns at the slow corner | r33, fixed check |
| skew within 0.6 ns in each domain, macros included | CLK_RX 0.521, CLK_PIXA 0.322, CLK_PIXB 0.264, PCLK 0.158, CLK_REF 0.011 ns at slow, 0.183 at most at fast | r33, fixed check |
| clock-pin slew at typical, 150 ps | 73.2 ps at most | r33 |
| slew, capacitance, fanout | met at every corner; closest an SRAM enable at 0.451 ns of 0.595 (slew, slow), an SRAM output at 46.2 fF of 64 and fanout 8 of 8 | r33 |
| retry turnaround at most 160 CLK_RX cycles | 130 | r33 |
| containers delivered at peak load, 100% | 100% | r33 |
| stop-restart at 16 phases, release within 32 cycles | 64 of 64 on the final netlist, release within 20 | r33 |
| die at most 3,000,000 um2, 1.6:1 at 52% start | 2,994,119 um2 (2,182.08 x 1,372.14 um), core 1.602:1 | r33 |
| pin edges, PHY pin order, macro orientation | as planned | r33, fixed check |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | Metal2 to Metal5, no routing violation, nothing on TopMetal2 | r33 |
| static IR drop within 3% per rail | 0.11% (VSS), 0.10% (VDD) at 43.4 mW | r33 |
| TopMetal2 spacing (TM2.bR) with the chip's straps | no violation | r33 |
| DRC and LVS | pass, pass | r33 |
| scan, eight balanced chains | 603 to 610 flops, shift passes every chain | r33 |
| four-state check | no unknown control output after reset | r33 |
| coverage at least 90% of lines and branches | 99.6% and 99.2% | r33 |
| mutants | 29 of 30 (general draw), 16 of 20 (control draw); 14 of 14 hand-written mutants of the new logic (tests/de_mutants, in CI) | r33, CI |
| planned size | 44,253 cells at synthesis (patched RTL), 737,615 um2 of cells at the end | r33 |

## Open items

- Release 1.5 is not signed off: release run r33 passed sign-off with the release bars in every configuration, but release 1.5's floorplan and clock tree checks failed its four spare flops in use (fixed in b493500 and 262d9f1, and passing on r33's database when run outside a release run), and its hand-off manifest reads "modified" because its own record rows stood in runs/signoff.csv during the hand-off. Release 1.4's r30 manifest (runs/r30_sync_handoff_manifest.tsv) reads "modified" for the same reason. With r33's rows committed, every configuration has rows, so the next release run's hand-offs see a clean tree. For a configuration without rows, scripts/signoff.sh now waits for the release bars and puts the table back before the hand-off; no run has taken that path yet (runs/r33.rst).
- A panel with an active-low data enable sees DE asserted (low) while its pixel domain is in reset and from reset until its stream is first enabled (the interface specification, Data-enable polarity).
- The netlist simulations of release 1.5 run with the polarity bits at reset; active-low DE was simulated on the RTL bench and its mutants only.
- Release 1.4 is signed off by run r30 (runs/r30.rst); its first release run r28 failed on three items that commit 5d6cec2 and r28's record rows answered (runs/r28.rst). Its margins against release 1.3 fell in hold (+0.136 to +0.130 ns), CLK_PIXA skew (0.262 to 0.322 ns) and CLK_RX skew (0.506 to 0.521 ns), each within its goal or limit; the cause of CLK_PIXA's is read only as far as its extreme sinks (runs/r30.rst).
- The metal-only trial's grid, IR drop, goals and function groups have not been run (runs/r26.rst). Its four Metal2 spacing errors of run r26 came from held copies without the router's patches; run r29, with the patches held, passed routing and DRC (runs/r26.rst, The trial with the patches held), at three threads rather than the pinned six.
- runs/signoff.csv holds run r30's recorded rows of both configurations (the base's equal run r28's). Run r30 compared release 1.4 with its own recorded run, since no earlier row of that configuration described a layout with spares, which is a weaker record bar than a comparison with an earlier run. The base's `excepted_endpoints` moves with the antenna diodes, whose input pins the timer counts as endpoints (runs/r28.rst).
- A detailed-router run on a loaded routed database reports hundreds of markers before any change (928 in its first iteration on run r27's ECO result, nearly all Metal1 spacing at clock buffers' pins) and reroutes neighbours to clear them, so no routing round after the ECO stage is used (runs/r28.rst).
- The base router runs Metal2 over the open pins of unused spares. A metal-only change therefore routes again the nets whose wires cover the pins it uses (five nets in the trial, runs/r26.rst, Metal-only trial; twelve in release 1.5, runs/r33.rst), and such nets count as rerouted.
- The reach of the spares is judged on the logic cells; 52 repair buffers in channels without logic lie beyond 250 um of any cluster (run r26, up to 337 um).
- The detailed router does not keep the wires of untouched nets by itself (DRT-1010 in run r11, 191 untouched nets rerouted in the release 1.2 trials of run r20), so both ECO steps remove every signal wire and route again along the kept global routes. The metal-only trial holds them as special wires instead (the specification, Spare cells, Using the spares).
- The timing ECO stage upsizes for capacitance and slew without regard to hold. Hold-aware upsizing is not done (run record r19, Worst hold path).
- Run r25's databases repeat run r24's to the byte at the flow's pinned twelve threads on machines of one kind; no other thread count or machine kind was tried.
- The sync polarity ECO's check that no net has an instance's name has been routed in runs r24 and r25 only; an earlier trial without the naming fix left four nets without parasitics at sign-off (runs/r24.rst, Trial t34).

## Running

`make test` (scripts/test.sh) is the test command, which CI runs through
`.ci/run` with `TEST_CORES=12`. In three lanes it runs the sign-off groups
that need only the sources, the model self-test, the unit tests, the
stop-restart and four-state simulations, the flow through placement with its
checks and `signoff run --early`, the patched copies of releases 1.2 and 1.5
with their benches, and the mutants of release 1.5's new logic
(tests/de_mutants), and it ends with a line of passed and failed steps
(17). A clean clone of commit 89231c9 passed all 17 in CI's setting but
with three test cores at low priority beside release run r33 (`.ci/run`
with an empty HOME, 20 minutes).

`make signoff` (scripts/signoff_levels.sh) builds and signs off every level:
the base flow (`make finish`) and its timing ECO stage (`make eco`), the
patched copies of releases 1.2 and 1.5 and their syntheses beside the flow,
release 1.2's layout ECO (`make sync-layout`) and release 1.5's metal-only
ECO on its result (`make de-layout`). It then signs off
`signoff/rosarno_drx.toml`, `signoff/rosarno_drx_sync.toml` and
`signoff/rosarno_drx_de.toml` with `signoff run --record` and runs the
project's own checks on the three final netlists (scripts/signoff.sh):
floorplan targets, clock-tree insertion and
skew, clock nets across the FIFO pillars, TopMetal2 spacing, IR feed points,
the spare report (scripts/spare_report.py: clusters, cell types, reach and
share), each also on a doctored input that must fail, and the scan shift,
four-state and stop-restart simulations, and for release 1.5 the mask
layers that changed against release 1.4 (tests/mask_layers, which fails
unless only metal and via layers differ, and fails as it must on a pair of
layouts with new cells). It also writes the clock network power table
of each configuration from its recorded run (scripts/clock_power.py). It
prints a verdict line for each configuration and fails when any fails.
Logs are in build/logs. It runs outside CI. Release run r21 took 3 hours
16 minutes for both configurations at the flow's twelve threads, and
release runs r24 and r25 3 hours 56 and 3 hours 40 minutes on machines of
the current kind (15 cores).

`make release RUN=rNN` does the same with a recorded sign-off run of each
configuration, then `signoff run --release` (nothing may be open, figures
within 2% of the committed record) beside the own checks, and the hand-off
views of every release with the recorded run's extraction. Results go only
under build/ (release 1.2's under build/sync, release 1.5's under build/de),
so the manifest is made from a clean work tree. `make results` copies them
over the committed tables, `make results BUILD_ROOT=build/sync
RESULTS_DEST=eco/results SIGNOFF_NAME=rosarno_drx_sync` does so for release
1.2, and `make results BUILD_ROOT=build/de RESULTS_DEST=eco/de/results
SIGNOFF_NAME=rosarno_drx_de` for release 1.5.

`make sync-release RUN=rNN` is the ECO's part alone. It reuses the timing ECO
stage's database when it has release 1.1's checksum (eco/release_1.1.sha1) and
signs off the base again otherwise, then runs the patched copy
(`make sync-src`), its synthesis (`make sync-synth`), the layout ECO
(`make sync-layout`) and sign-off of release 1.2 with the release bars.

`make de` is release 1.5's part alone on a build that holds release 1.4's
final database: the patched copy (`make de-src`, release 1.2's patches and
then eco/de/rtl.patch and eco/de/tb.patch) and its synthesis
(`make de-synth`), the edit that wires 16 spares into the change
(eco/de/de_eco.tcl), the routing of the touched nets with every other wire
held, in up to three rounds (`make de-layout`), and its sign-off with the
own checks (`make de-signoff`).

`make trial` is release 1.4's metal-only trial on the base's final
database: the patched copy for a scratch bit in CTRL and its synthesis
(`make trial-synth`), the edit that wires four spares into it
(`make trial-edit`), the routing of the touched nets with every other wire
held (`make trial-route`), and its sign-off with
`signoff/rosarno_drx_trial.toml` (`make trial-signoff`), whose `[frozen]`
keeps `base_layers`, pins, pin order and outline. It runs outside
`make signoff`.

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
