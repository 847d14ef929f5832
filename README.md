# Rosarno-DRX

Rosarno-DRX is the ASA Motion Link display receiver of a vehicle display
bridge, in IHP SG13G2. It takes the PHY's 32-bit downlink on the recovered
120 MHz clock, finds superframes, descrambles and corrects each RS(240,232)
codeword, files video containers by sequence number into two SRAM FIFOs,
requests lost containers in a TDD uplink window, and drives two RGB panels
(1920x720 at 99 MHz and 1280x480 at 45 MHz). It has five asynchronous clocks,
APB registers and seven two-port SRAMs, and it is one flat level,
`rosarno_drx`.

![placed layout, run r05](runs/r05_place.png)

The design is **not signed off**. It has been taken through placement. Clock
trees, routing, GDS and the full `signoff` run are the next work.

## Targets and results

| target (the specification's limit) | measured | from |
|---|---|---|
| setup at the slow corner, 3% uncertainty, 5% OCV | every clock meets after placement (ideal clocks, estimated wires): clk_rx +0.305 ns, clk_pix_a +0.612 ns | run r05 |
| hold at slow and fast corners, 50 ps | -0.297 ns after placement, before hold repair | run r05 |
| PHY, display and APB port budgets | in the constraints; slack not yet measured on a built tree | constraints/ |
| CLK_RX insertion at most 2.7 ns, skew within 0.6 ns | not measured: no clock tree yet | |
| recovery and removal on every reset pin | not measured: no clock tree yet | |
| retry turnaround at most 160 CLK_RX cycles | 130 | bench `+test=workload` |
| containers delivered at peak load, 100% | 100% | bench `+test=workload` |
| stop-restart at 16 phases, release within 32 cycles | 64 of 64 pass on the RTL, release within 20 cycles; not yet on the final netlist | tests/stop_restart/results.rst |
| 1.6:1 outline at 52% starting utilization | core 2,161.92 x 1,349.46 um (1.602:1), 52.1% | run r05 floorplan |
| pin edges | held by scripts/check_floorplan.tcl in every CI run | make ci-flow |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | set in the flow; trial global route without overflow, 33% of the resources | run r05 |
| static IR drop within 3% per rail | not measured | |
| planned size | 44,105 cells at synthesis, of which 9,522 are buffers removed at the floorplan: 34,576 standard cells, 518,755 um2 | run r05 synthesis |

Bench, coverage and mutants come from `signoff run signoff/rosarno_drx.toml
--only lock,design,bench,coverage,mutants`: the twelve bench runs pass, and
coverage and mutants pass their bars. The open items, with their figures, are in
`signoff/pending`.

## Known weaknesses

- Four mutants of the general draw survive. A stuck request count after a
  base clear on one slot of stream B (the twice-lost retry case lands on
  another slot), the Gray-to-binary step of the CLK_RX activity counter (the
  counter still changes at every CLK_REF sample), the test-mode reset bypass
  of the PCLK activity counter (no bench run is in test mode), and the
  frame-top condition of the pixel fetch (equivalent for every legal timing,
  since a load happens in vertical sync).
- The new-container lead of the specification (3,190 cycles for stream A)
  assumes that the transmitter paces containers through the burst. With the
  bench's pacing the shortest lead seen is 2,556 cycles, still above the
  2,180 cycles that a retry needs.
- The bench knows the rx release after a `rst_n` or `phy_lock` reset only to
  within about 1 us, and does not judge the uplink window for two
  superframes after such a release. The clock-stop case checks exactly that
  the second marker after the restart locks.
- The FIFO read bank-select register has no reset. It is loaded on every read,
  so no output depends on its start value.
- The scan chains stay within their clock domains, so they cannot be
  balanced across domains: the four CLK_RX chains have 814 to 815 flops, the
  others 524 (CLK_PIXA), 521 (CLK_PIXB), 453 (PCLK) and 69 (CLK_REF).
- Four SRAMs stand rotated (R90, R270). Their pin access in detailed routing
  has not been tried yet. The detailed placement optimizer is off because it
  moved cells off the die beside the R270 macro.
- Metal5 straps run only over the SRAMs, since over the standard cells they
  would run parallel to the rails and the grid tool refuses them; the rails
  join the TopMetal1 straps directly. Static IR drop has not been measured.
- A trial clock tree (not committed as a run) clocked the FIFO A macros
  0.88 ns after the flops that capture their data, leaving CLK_PIXA with
  28 ps of setup slack. Hanging the macro clock pins on the register tree is
  the planned fix.
- Hold at the SRAM inputs needs about 1 ns of delay at the fast corner (the
  macros' hold time is up to 1.22 ns). Hold repair after the clock tree has
  not been run yet.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the specification, the interface specification, the integration notes and the design review table |
| rtl/ | SystemVerilog, one module per file; `design.json` lists them |
| tb/ | the self-checking top-level testbench of the sign-off bench |
| model/ | the bit-accurate Python reference model, its vector generator and self-test, the link budget script, and two Murphi models |
| tests/ | golden vectors (tests/cases), unit tests, the stop-restart and four-state simulations |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration and our floorplan, macro, pin, grid and scan hooks |
| scripts/ | the test command and the placed-design checks |
| runs/ | the run table, run records and layout pictures |
| signoff/ | the sign-off configuration and the specification's locked limits |

## Running

The test command is `make test` (scripts/test.sh). It runs the sign-off groups
that need only the sources, the model self-test, the unit tests, the
stop-restart and four-state simulations, and the flow through placement with
its checks and `signoff run --early`, and ends with a line of passed and
failed steps. It took 23 minutes on eight cores in a clean clone.

Other targets: `make place` (synthesis to detailed placement in build/flow),
`make bench`, and `make model` (the Murphi models, outside CI).

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and for `make model` the Debian
package `rumur` and a C compiler.
