run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
r01,2026-12-24,floorplan,,,,,,116089,stand-in top; floorplan script stopped: widest row and west column need 2114 um and the core was 1853 um wide
r02,2026-12-24,place,-2.056,-78.882,-0.229,,,524138,RTL with stand-ins for the tracker and scheduler; grid failed (PDN-0179) until the core grid dropped Metal5; parser CRC path -1.15 ns
r03,2026-12-24,place,-0.325,-1.423,-0.414,35493,,629336,first complete RTL; three SRAM rows and the delay buffer lying in the west column; trial global route overflows 14571 H and 20922 V
r04,2026-12-24,place,0.025,0.000,-0.405,19529,,642468,delay buffer upright at the west edge; overflow left in the west column beside the middle row (15929 V)
r05,2026-12-24,place,0.305,0.000,-0.297,0,,644177,FIFO A1 and A3 upright as pillars over A0 and A2; trial global route without overflow (33% of resources); detailed placement optimizer off (DPL-0201 beside the R270 pillar)
r06,2026-12-24,place,0.305,0.000,-0.297,,,644177,make ci-flow from an empty build folder: 9 min 17 s on 8 threads, 7 of 7 checks pass; keep-outs built from the placed boxes
r07,2026-12-24,cts,0.028,0.000,0.030,,,717497,clock tree trial: constraints read again after the tree with reference pins; all clocks meet (clk_rx +0.212 ns); the FIFO A read path is clocked 0.88 ns later at the SRAM than at its capture flops; 296 hold buffers
r08,2026-12-25,gds,-1.325,-22.12,-0.077,0,0,731406,first full pass: trunk nets named like their buffers broke SPEF and Yosys (7 checks stopped); long weak nets across FIFO A1 miss setup and slew; SRAM data-input hold; clkbuf_0_clk_ref fanout 16; scan ports unbuffered; no crossing entries
r09,2026-12-25,eco,-0.518,-13.45,-0.149,0,40541,736284,balanced scan with four lockup latches; first ECO stage repaired without wire estimates and wrote the database after the extraction that drops the router's patches (9513 router and 40541 Min-area DRC markers); rtl equiv structure crossings gatesim power ir pass; IR 0.29%
r10,2026-12-25,eco,-0.696,-11.4,-0.088,0,0,741377,ECO stage routes again in full after repairs with global-route estimates; DRC LVS routing antenna pass; setup and capacitance misses and clock slew on nets across FIFO A1; hold at two FIFO A3 inputs; IR 0.30% at 53.2 mW
r11,2026-12-25,grt,-0.24,-2.24,,0,,727723,placement guide for the parser and both trackers; clock zones round the FIFO pillars; trunk rule; judged at global route (setup read at the flow's global-route estimate)
r12,2026-12-25,route,-0.732,-21.5,0.047,0,,731455,setup margin 0.4 before routing; base routed clean; stopped in the ECO stage of r10; figures from the next ECO stage's extraction with sign-off's 1.12 scale
r13,2026-12-25,eco,-0.031,-0.031,0.090,0,0,737115,release run: make signoff from a clean clone; ECO repairs on extracted wires then reroutes; SIGNOFF OPEN on setup (1 endpoint) slew and capacitance and pixel port skew; own clock-tree check fails on skew
r14,2026-12-25,eco,-0.146,-1.535,0.046,0,0,,development run from r13's placement: tree balanced by subtree (skew at the tree step 0.374/0.331/0.349 ns); SRAM lead 0.2 ns; SRAM-input slew buffers; ECO clock-chain trim; ECO figures before repair from the stage's scaled extraction; its ECO rounds stopped on two script faults (fixed)
r15,2026-12-25,eco,-0.146,-0.183,0.042,0,0,743599,make signoff from a clean clone resumed once by hand in its ECO stage; SIGNOFF OPEN on setup (2 uplink endpoints) and capacitance (3 pins) with the pending rows of commit after it; pixel port skew and own clock-tree check pass
r16,2026-12-25,eco,0.130,0.000,0.075,0,0,739638,make signoff in one command from a clean clone at 0fb1277 with the incremental ECO stage; setup met at every corner; SIGNOFF FAIL on the obsolete pending setup row and OPEN on one pin over capacitance (310.5 fF); own checks pass
r17,2026-12-25,eco,0.172,0.000,0.076,0,0,739822,make signoff in one command from a clean clone at 1a33233 with the capacitance split in the ECO stage; SIGNOFF FAIL on one pin over capacitance (delay SRAM B_DOUT[12] 65.08 fF against 64) with an empty pending list; every other group and own check passes
t19,2026-12-25,eco,0.221,0.000,0.060,0,0,,trial: ECO stage alone on r17's base at 622719e (8 threads); SRAM outputs over 70% split; figures from the stage's own timing; sign-off electrical only: SRAM outputs pass; one scan flop output 302.8 fF against 300
t20,2026-12-25,eco,0.156,0.000,0.037,0,0,,trial: ECO stage alone on r17's base at feec782 (8 threads); plus cells over 75% of a limit upsized (202); figures from the stage's own timing; sign-off electrical only: u_track_b.advance[7] 303.2 fF against 300
t21,2026-12-26,eco,-0.024,-0.025,0.049,0,0,,trial: ECO stage alone on r17's base at e65a3cf (8 threads); upsizing at 60% (503 cells); sign-off electrical and slack: setup -0.0236 ns and fanout17020/X 306.9 fF against 300
r18,2026-12-26,eco,0.078,0.000,0.024,0,0,740919,make signoff in one command from a clean clone at 500809e (12 threads) with margins before the ECO stage's routing (SRAM outputs over 70% split; cells over 70% of a capacitance or slew limit upsized; 40% capacitance margin on global routes); SIGNOFF PASS with an empty pending list; own checks pass
r19,2026-12-26,eco,0.078,0.000,0.024,0,0,740919,release 1.1: make release in one command from a clean clone at 9fe9494 (12 threads); the same database as r18 (sha1 2e935caebc59); signoff --record then --release against the committed record: SIGNOFF PASS; own checks pass; hand-off 14 of 14 read back from a clean work tree. A first attempt at e2691a9 built the same database but its sign-off stopped (SIGNOFF ERROR: --release with --record)
t22,2026-12-26,eco,-0.229,-0.314,-0.097,0,0,,trial: release 1.2 ECO routed with every untouched wire kept (an earlier placed result of eco/sync_eco.tcl); router markers 1077 to 0 in 5 passes but 191 untouched nets rerouted (106 clock nets); pixel engine A's gated clock 50.9 to 36.5 fF and 0.23 ns earlier; slack on the stage's own extraction
t23,2026-12-26,eco,-0.229,-0.314,-0.097,0,0,,trial: as t22 with every routed net marked do-not-touch; the same wires, so the router does not read the mark
t24,2026-12-26,eco,0.096,0.000,0.029,0,0,,trial: as t22 with every signal wire removed and the design routed again along the global routes; slack on the stage's own extraction
r20,2026-12-26,eco,0.113,0.000,0.035,0,0,742536,release 1.2: make sync-release from a clean clone at 8c0bb46 with the base and ECO stage taken from the build of release 1.1's inputs (sha1 2e935caebc59); sync polarity ECO on the routed database: 57 cells added (9 flops) 0 moved; full reroute; signoff --record then --release: SIGNOFF PASS; own checks on the ECO netlist pass
t25,2026-12-26,cts,,,,,,,trial on r19's placement (4 threads): tree builder given sg13g2_buf_4/_8 with _4 leaves; workload power 43.15 mW against 51.38 for release 1.1's trees at the same stage (scripts/trial_power.tcl); 1604 chain cells against 758; CLK_RX latest 2.873 ns on estimates (cap 2.7)
t26,2026-12-26,cts,,,,,,,trial: as t25 with _8/_16 and a _16 root, no dummy loads; 44.49 mW; 1599 chain cells; CLK_RX latest 2.822 ns
t27,2026-12-26,cts,,,,,,,trial: as t25 without dummy loads; 41.72 mW; 1611 chain cells; the second balancing round raised CLK_RX's target from 2.681 to 2.774 ns
t28,2026-12-26,cts,,,,,,,trial: as t27 with a 0.15 ns balance window; 40.95 mW; 1228 chain cells; CLK_RX target 2.681 to 2.683 ns; latest 2.695 ns
t29,2026-12-26,grt,0.575,0.000,0.030,0,,701630,trial: as t28 with _8 leaves; 41.92 mW at the tree and 42.04 at global route against 51.49 for release 1.1 at global route; 549 chain cells; CLK_RX latest 2.491 ns at the tree and 2.375 at global route; skews within r19's; no overflow
r21,2026-12-26,eco,0.113,0.000,0.035,0,0,742536,release 1.2: make release in one command from a clean clone at 9225ea5 (12 threads) builds every level: base (be56d6004d0f) and ECO stage (2e935caebc59) as r19, sync polarity ECO (56047697ea03) as r20; both configurations SIGNOFF PASS with the release bars against the committed record; own checks pass on both netlists; hand-off of both releases from a clean work tree (figures are release 1.2's; release 1.1's as r19)
r22,2026-12-26,eco,0.148,0.000,0.026,0,0,709410,base run of release 1.3's clock plan (DRX_CLOCK_PLAN=1.3) at 75501ba from r19's placement; tree and route at 4 threads and ECO stage at 8; workload power 43.229 mW (clock group 13.816) against 52.589; goals power/setup/hold met; SIGNOFF FAIL on electrical: 2 slew pins (u_track_b.pending[34] 2.586 ns of 2.507) and 1 capacitance pin (load_slew16979 313.6 fF of 300) on data nets; own checks pass; a second ECO round stopped on RSZ-0074
r23,2026-12-26,eco,0.135,0.000,0.128,14,0,716245,release 1.3 chain at b2c3159 (12 threads) on the base that make release builds at 12 threads (f6abf8ed0def = r22 base; copied from a stopped release run): ECO stage with splits of unsized drivers; buf_1 on long nets to buf_4; hold margins 0.15; port nets kept out of repairs; antenna repair allows congestion (14 global-route overflows before detailed routing; 0 router violations). Base config SIGNOFF PASS (43.351 mW; goals met; own checks pass); release 1.3 (sync ECO) SIGNOFF FAIL on the setup goal alone (+0.050 ns of at least 0.078; FIFO A3 read to u_pix_a.u_unpack.data_q[20]) at 43.388 mW; not the release run
r24,2026-12-27,eco,0.272,0.000,0.136,0,0,717915,release run of release 1.3: make release RUN=r24 from a clean clone at d937ee9 (12 threads; new 15-core machine; 3 h 56 min): base f6abf8ed0def and ECO stage 64c1685b00b5 as r23; sync ECO a0cce345bded with sg13g2_buf_4 on five slow o21ai_1 drivers (0 start cells moved or resized; 0 overflow in its incremental global route). Base config SIGNOFF PASS with the release bars (record 21 of 21 against r23). Release 1.3 recorded run SIGNOFF PASS (43.398 mW; goals 8 of 8); release run SIGNOFF FAIL on the record bar alone (setup 0.27197 against r23 record 0.050385); own checks pass on both netlists; hand-off views of both (figures are release 1.3 sync)
r25,2026-12-27,eco,0.272,0.000,0.136,0,0,717915,release run of release 1.3: make release RUN=r25 from a clean clone at 381dcfd (12 threads; 15-core machine; 3 h 40 min): base f6abf8ed0def; ECO stage 64c1685b00b5 and sync ECO a0cce345bded as r24. Both configurations SIGNOFF PASS in the recorded run and in the release run with the release bars (record 21 of 21 each against r24's rows); release 1.3 43.398 mW (goals 8 of 8); own checks pass on both netlists; hand-off views of both with 14 of 14 read-back checks (figures are release 1.3 sync). An earlier start of r25 at 03:59 was stopped with the machine before it ended and is no result
r26,2026-12-27,eco,0.133,0.000,0.126,0,0,736051,trial base of release 1.4 at 73204bd (12 threads): 61 spare clusters (1281 cells) after global placement; 0 global-route overflow and 0 router markers; base configuration SIGNOFF FAIL on grid and ir alone (2318 spare supply pins on no net: global_connect passes over dont_touch cells; fixed in b1b805b) with goals 6 of 6 (43.359 mW); sync layout stopped; metal-only trial of CTRL bit 2 from four spares with every untouched wire held (runs/r26.rst). An earlier start at 66bfa5c was stopped during CTS when the review changed the mix
r27,2026-12-27,eco,-,-,-,0,-,-,base of release 1.4 with the spare supply fix at b1b805b (12 threads; own checks of c6a0ef0 pulled before its sign-off): 0 spare supply pins open; spare report PASS on the timing ECO stage database (c6220ea5c129); recorded sign-off of the base configuration: grid, ir, lvs, slack, clocks, equiv, rtl passed, electrical FAIL on one pin (u_link.word2_q[2] Q 312.1 fF of 300 at slow); stopped with the session before its sign-off and the sync configuration ended; no record
r29,2026-12-27,trial,0.133,0.000,0.126,,0,,metal-only trial of release 1.4 again on run r26's final database with the held nets' router patches held too (eco/trial/trial_route.py of 22e0b69; make trial-layout at 3 threads beside release run r28): 21 nets routed with 0 router markers; sign-off subsets frozen equiv antenna electrical slack routing lvs drc PASS (the four Metal2 spacing errors of r26's trial gone); function groups grid ir goals not run (runs/r26.rst)
r28,2026-12-27,eco,0.138,0.000,0.131,0,0,735879,first release run of release 1.4: make release RUN=r28 from a clean clone at 2822427 (12 threads; 2 h 24 min): base 4430129f4a24 (as r27) and ECO stage 3720a552d8d5 with upsize_long_flops (104 flops); base SIGNOFF PASS in the recorded run (43.339 mW; goals 6 of 6) and FAIL in the release run on record alone (excepted_endpoints 12486 against r26's 12490: antenna diode pins); release 1.4 (sync) SIGNOFF FAIL on cells_added 68 of at most 64 alone (43.377 mW, setup 0.361, hold 0.121); hand-off SDC read-back failed on the spare flops' tied clock pins (no manifest); own checks otherwise pass; fixes in 5d6cec2 (runs/r28.rst)
r30,2026-12-27,eco,0.344,0.000,0.130,0,0,737615,release run of release 1.4: make release RUN=r30 from a clean clone at c4420ec (12 threads; 2 h 18 min): base 4430129f4a24 and ECO stage 3720a552d8d5 as r28; sync ECO fa97bc634dd0 with one edge buffer (cells_added 59). Both configurations SIGNOFF PASS in the recorded run and in the release run with the release bars (base record 21 of 21 against r28's rows; release 1.4 goals 8 of 8, 43.372 mW, record against its own recorded run); own checks pass on both netlists; hand-off views of both with 15 of 15 read-back checks (figures are release 1.4 sync)
r31,2026-12-27,de,0.344,0.000,0.130,,0,737615,release 1.5 built in the work tree at 6cf2d0f on run r30's release 1.4 database (fa97bc634dd0; make de-layout at 6 threads): 16 spares used and none added or moved; routing with every other wire held in two rounds (8 markers then 0; 72 nets routed); sign-off of rosarno_drx_de 30 groups PASS (frozen equiv crossings drc lvs goals among them; 43.380 mW) with record not run; cells_removed 1 (the freed tie-low with no pin left; fixed in 89231c9); spare report; scan shift 8 of 8; stop-restart 64 of 64; four-state and mask-layer check pass (runs/r33.rst)
r32,2026-12-27,eco,-,-,-,-,-,-,release run of release 1.5 at 6cf2d0f from a clean clone; stopped in the base flow's detailed routing after 34 minutes for the fix of 89231c9 (runs/r33.rst)
r33,2026-12-27,de,0.344,0.000,0.130,,0,737615,release run of release 1.5: make release RUN=r33 from a clean clone at 89231c9 (12 threads; de layout 6 threads; 2 h 57 min): base 4430129f4a24 and ECO stage 3720a552d8d5 and sync ECO fa97bc634dd0 as r30; base and release 1.4 SIGNOFF PASS in recorded and release runs (record against r30's rows); release 1.5 cf8f95f92858 SIGNOFF PASS in its recorded run and with the release bars (goals 9 of 9: 43.380 mW, cells added/moved/removed 0, nets_rerouted 74); own checks 7 of 9: floorplan and clock tree failed the four spare flops in use (fixed in b493500 and 262d9f1, then passing on this database outside the run); de hand-off manifest work tree modified (own record rows); not a signed-off release (runs/r33.rst)
r34,2026-12-28,de,0.344,0.000,0.130,,0,737615,release run of release 1.5: make release RUN=r34 from a clean clone at e099b56 (12 threads; de ECO 6 threads; 5 h 18 min): every database r33's to the byte; base release 1.4 and release 1.5 SIGNOFF PASS in the recorded runs and with the release bars; own checks 8 of 8 8 of 8 and 9 of 9; three hand-off manifests clean (runs/r34.rst)
r35,2026-12-28,eco,0.200,0.000,0.123,,0,761883,first layout of release 1.6: make release RUN=r35 from a clean clone at b9e77d5 (12 threads): flow and ECO stage 1 h 57 min; SIGNOFF FAIL in the recorded run (gatesim equiv rtl structure: a net named after port scan_out[6]; antenna 1 net; die area 3.0037e6; power and ir not run); own clock tree check FAIL (CLK_RX 3.250 ns at the slow corner); spare reach 259 um; fixes in feca336 (runs/r35.rst)
r36,2026-12-29,eco,-,-,-,-,-,-,second layout of release 1.6: make release RUN=r36 from a clean clone at feca336 (12 threads): base flow 44 min; ECO stage stopped on GRT-0232 in the hold repair on the global routes (fixed in b5e4da0); the base's clock tree read CLK_RX 2.987 ns and skew 0.719/0.657/0.658 ns at the slow corner outside the run (fixed in b9917d3) (runs/r36.rst)
r37,2026-12-29,eco,-,-,-,-,-,-,the ECO stage again on r36's base: make release RUN=r37 at b5e4da0 in r36's clone (base up to date; 12 threads; 51 min): repairs passed (+0.494/+0.150 ns on the global routes); stopped after six antenna rounds on one scan input (Metal2 ratio 684; diodes joined on Metal3); antenna buffer in 6b806e4; sign-off not run (runs/r37.rst)
r38,2026-12-29,eco,0.283,0.000,0.125,0,0,738780,layout of release 1.6: make release RUN=r38 from a clean clone at b9917d3 (12 threads; flow and ECO stage 2 h 5 min): CLK_RX 2.419 ns and skew 0.505 ns at the slow corner; antenna rounds 176 5 1 0; SIGNOFF PASS in the recorded run (43.416 mW) and with the release bars (record against its own rows); own checks 6 of 8: spare report FAIL (five cells of spare_clk_pix_b_04 45 to 67 um from their cluster; already 45.5 um at placement) and the hand-off read-back of it, so no manifest; not a signed-off release (runs/r38.rst)
r39,2026-12-30,eco,0.256,0.000,0.114,0,0,740908,layout of release 1.6: make release RUN=r39 from a clean clone at 99596b8 (12 threads; flow and ECO stage 1 h 46 min): spares on legal sites and FIRM from global placement on (none moved to the end; farthest cell 18.1 um from its cluster); CLK_RX 2.448 ns and skew 0.587 ns at the slow corner; antenna rounds 173 8 1 1 1 1 then one antenna buffer; SIGNOFF PASS in the recorded run (43.473 mW) and with the release bars (record against its own rows); own checks 8 of 8; hand-off manifest clean; release 1.6 signed off (runs/r39.rst)
