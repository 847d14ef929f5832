.. Written by scripts/clock_power.py from the sign-off record folder of run r19 (build/signoff_record/rosarno_drx)

Clock network power of rosarno_drx
==================================

Sign-off puts 52.589 mW on the design in the run test=workload (mode func, corner typ_1p20V_25C), and 23.219 mW of it (44.2 %) in its clock group. This note splits that group by clock domain and by the step of the clock-tree flow that made each cell, and counts the hold buffers that the clock insertion costs. Power figures are sign-off's own per-instance figures (power/instances.tsv). Capacitances, connections and clock membership come from OpenROAD sessions (scripts/clock_power.tcl) that read the libraries, database, SPEF, constraints and activity of sign-off's power and clock sessions.

Our power session gives each of the 306151 instances exactly the figures of sign-off's table.

Groups
------

Sign-off's clock session (power/clocks.tcl) lists an instance in the clock group when one of its output pins carries a clock of the func mode, and in the sequential group when ``all_registers -cells`` returns it. The sums below put an instance of the clock list in the clock group first, an SRAM in the macro group next, then the sequential list, and everything else in the combinational group. The two lists do not overlap.

============= ========= ============= ============== ============ ========== ================ ===============
group         instances internal (mW) switching (mW) leakage (mW) total (mW) report.json (mW) difference (mW)
============= ========= ============= ============== ============ ========== ================ ===============
clock         2279      15.853        7.364          0.002        23.219     23.219           +0.00e+00
sequential    4829      15.927        2.164          0.003        18.094     18.094           +0.00e+00
combinational 299036    1.390         3.068          0.005        4.462      4.462            +0.00e+00
macro         7         6.771         0.041          0.002        6.814      6.814            +0.00e+00
all           306151    39.941        12.637         0.012        52.589     52.589           -6.91e-12
============= ========= ============= ============== ============ ========== ================ ===============

The largest difference between a group's sum and report.json is 0.0e+00 mW, which is rounding in the sums.
Our clock session finds 2279 instances with a clocked output pin against the 2279 of sign-off's list, 0 differing.

Clock domains
-------------

Each cell of the clock network is counted in the clock of its output pin, and each net in the clock of its driver (a clock port's own net included). The register clock-pin power is the internal power of every register with all its other pins stopped (no transitions, duty as annotated), so the state conditions of the clock pin's tables weigh as in sign-off's run. It belongs to sign-off's sequential group. For an SRAM the kit's models put the read and write energy on the clock pin, so its figure is access power rather than clock load.

========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clock     MHz   cells internal (mW) switching (mW) total (mW) share (%) nets wire (pF) pin (pF) registers clock pins (mW) SRAM clock pins SRAM clock pins (mW)
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clk_rx    120.0 1552  12.387        5.746          18.134     78.1      1307 15.900    26.692   3259      11.103          8               5.620
clk_pix_a 99.0  280   2.134         1.053          3.188      13.7      258  3.580     4.692    525       1.710           4               0.203
clk_pix_b 45.0  247   1.009         0.451          1.461      6.3       226  3.090     4.674    522       0.771           2               0.152
pclk      50.0  170   0.253         0.088          0.341      1.5       157  1.789     3.824    454       0.134           0               0.000
clk_ref   25.0  30    0.070         0.027          0.096      0.4       20   0.224     0.577    69        0.065           0               0.000
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================

Across the domains the registers' clock pins take 13.784 mW, which is 86.5 % of the registers' internal power and 76.2 % of the sequential group. Together with the clock group, 37.003 mW (70.4 % of the design) goes on clock edges whatever the data do.
Every cell of the clock group carries exactly one clock.

Parts of the clock network
--------------------------

The clock-tree hooks build the network in steps, and each step names its cells, so a cell is classified by its name and then checked against the structure that its step makes. Wire and pin capacitance are those of the nets the part drives. Wire switching is each driver's switching power times its net's wire share of the capacitance. The upstream column is the switching that the part's input pins cost the clock cells driving them, by the same share.

===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
part                                                  cells internal per cell (uW) internal (mW) switching (mW) total (mW) share (%) wire (pF) pin (pF) wire switching (mW) upstream (mW) fanout mean/max
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
trunk and zone feeds: CLK_RX trunk (clk_rx_trunk_*)   5     17.58                  0.088         0.063          0.151      0.6       0.259     0.104    0.045               0.012         1.2/2
trunk and zone feeds: zone feed repeaters (clkzone_*) 29    10.96                  0.318         0.167          0.485      2.1       1.067     0.434    0.119               0.047         1.1/4
trunk and zone feeds: zone roots (clkzone_*)          11    11.34                  0.125         0.068          0.192      0.8       0.142     0.381    0.018               0.021         2.0/7
tree builder: tree buffers (clkbuf_*, delaybuf_*)     1148  10.59                  12.153        5.163          17.317     74.6      18.312    31.083   1.954               2.090         4.9/8
tree builder: dummy loads (clkload*)                  316   3.48                   1.101         0.000          1.101      4.7       0.000     0.000    0.000               0.356         -
balancing chains: before zone roots and clock gates   121   1.21                   0.146         0.104          0.251      1.1       0.253     0.457    0.040               0.042         1.0/1
balancing chains: before tree buffers                 256   1.23                   0.315         0.525          0.840      3.6       0.340     2.964    0.048               0.089         1.0/1
balancing chains: own chains to register groups       274   3.31                   0.907         0.822          1.728      7.4       1.978     2.810    0.339               0.155         3.4/7
balancing chains: other clkdly chains                 0     -                      0.000         0.000          0.000      0.0       0.000     0.000    0.000               0.000         -
SRAM clock feeds: feed buffers (clkbuf_sram_*)        37    14.94                  0.553         0.321          0.873      3.8       1.678     0.468    0.252               0.095         1.4/2
SRAM clock feeds: lead chains (clkdly_*)              44    0.95                   0.042         0.031          0.073      0.3       0.093     0.161    0.011               0.012         1.0/1
clock gates: sg13g2_slgcp_1                           32    1.71                   0.055         0.021          0.075      0.3       0.152     0.577    0.011               0.023         1.1/3
ECO fanout splits: *_split_* buffers                  6     8.51                   0.051         0.081          0.132      0.6       0.162     0.832    0.014               0.008         8.0/8
clock port nets (no cell)                             0     -                      0.000         0.000          0.000      0.0       0.146     0.189    0.000               0.000         -
all parts                                             2279  -                      15.853        7.364          23.219     100.0     24.583    40.459   2.852               2.950         -
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============

The same parts by clock, in mW:

==================== ====== ========= ========= ===== =======
part                 clk_rx clk_pix_a clk_pix_b pclk  clk_ref
==================== ====== ========= ========= ===== =======
trunk and zone feeds 0.303  0.345     0.179     0.000 0.000
tree builder         14.678 2.215     1.136     0.313 0.077
balancing chains     2.584  0.168     0.042     0.024 0.000
SRAM clock feeds     0.522  0.365     0.059     0.000 0.000
clock gates          0.047  0.016     0.009     0.004 0.000
ECO fanout splits    0.000  0.078     0.035     0.000 0.019
==================== ====== ========= ========= ===== =======

The rules, in the order they are applied:

- CLK_RX trunk: ``clk_rx_trunk_<n>``, the sg13g2_buf_16 chain that pre_cts.tcl places from the clk_rx pin to the centre of its sinks.
- Zone feeds: ``clkzone_<n>``, the buffers that pre_cts.tcl puts on the way round a FIFO pillar. A zone root drives the tree below it, and a repeater drives only the next zone buffer or a chain in front of one.
- SRAM clock feeds: ``clkbuf_sram_<n>`` from post_cts.tcl, and every ``clkdly_<n>`` chain whose last stage drives one of them (the lead chains).
- Balancing chains: the other ``clkdly_<n>`` cells, split into chains as clock_trim.tcl does (a stage whose output feeds one more clkdly cell alone continues the chain), and sorted by what the last stage drives: a zone root or clock gate (the balance points), one tree buffer, or a group of registers (a chain of its own, ending in a sg13g2_buf_4).
- Clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1 cells.
- ECO fanout splits: buffers named ``<net>_split_<n>``, which eco.tcl puts on clock nets with more than eight loads.
- Tree builder: the remaining ``clkbuf_*`` and ``delaybuf_*`` cells of clock_tree_synthesis, and its dummy loads ``clkload<n>``.

The 374 chains hold 695 cells, from 1 to 16 stages. The highest index left is clkdly_757, so at least 63 of the delay buffers that post_cts.tcl numbered were taken out later (the ECO stage trims the chains on the extracted wires).

The structure checks:

- 5 trunk buffers, 5 of them in one chain from the clk_rx port: as expected.
- 517 sg13g2_buf_1 of the clock group drive a single cell, and with the 178 sg13g2_buf_4 that end chains they make up exactly the 695 clkdly_* cells: as expected.
- 14 SRAM clock pins reach 81 of the 81 feed and lead-chain cells: as expected.
- 316 dummy loads, 0 of them with a load: as expected.
- 0 clock-group cells fall in no part.
- The parts add up to 23.219 mW against the clock group's 23.219 mW.

Hold buffers
------------

Hold repair names its buffers ``hold<n>`` (268 sg13g2_dlygate4sd3_1 here). Each one is classified by its fan-in and fan-out cones, followed through combinational cells to the registers, SRAMs and ports. A PHY input path starts at one of the 33 ports that the constraints time against clk_rx and ends at a clk_rx register. An SRAM write input ends at a write-port address, data, write enable or memory enable pin (A_ADDR, A_DIN, A_WEN, A_MEN), and a read input at B_ADDR, B_MEN or B_REN. A scan input ends only at scan data pins (SCD). The last column checks the class against the worst hold path through the buffer in our clock session.

============================== ======= ============= ============== ========== ========= ======== ===========
path                           buffers internal (mW) switching (mW) total (mW) wire (pF) pin (pF) same by STA
============================== ======= ============= ============== ========== ========= ======== ===========
PHY inputs to clk_rx registers 132     0.143         0.032          0.176      0.592     0.269    132
SRAM write-port inputs         35      0.029         0.064          0.094      2.018     0.290    35
SRAM read-port inputs          35      0.009         0.009          0.019      0.851     0.139    35
scan data inputs (SCD)         65      0.001         0.000          0.001      0.426     0.189    65
other paths                    1       0.000         0.000          0.000      0.007     0.003    1
all hold buffers               268     0.183         0.106          0.289                         268
============================== ======= ============= ============== ========== ========= ======== ===========

The PHY inputs and the SRAM write ports are the two hold repairs that the clock tree decides. The PHY's data may change 0.50 ns after the clock edge at the pins (the constraints' smallest minimum input delay), while CLK_RX reaches the PHY registers 1.49 ns after the pin on average at the typical corner (report.json), so the difference is made up in delay cells. The SRAM write ports get part of their hold from the SRAM clock lead and the rest from these buffers.
The PHY buffers sit on 33 of the 33 PHY inputs. The hold buffers are in sign-off's combinational group, so they are not part of the clock group's 23.219 mW.

What a fix can recover
----------------------

Each figure is an upper bound read from the tables above, not a result of a changed layout.

======================= ======== ============
part                    now (mW) at most (mW)
======================= ======== ============
trunk and zone feeds    0.828    0.006
tree builder            17.317   14.242
dummy loads             1.101    1.456
balancing chains        2.819    2.819
SRAM clock feeds        0.946    0.946
clock gates             0.075    0.075
ECO fanout splits       0.132    0.132
PHY hold buffers        0.176    0.176
SRAM write hold buffers 0.094    0.094
======================= ======== ============

- trunk and zone feeds: The clock_trunk rule's nets carry 1.314 pF of wire. In the kit's LEF a wire's capacitance per micron is CPERSQDIST x width + 2 x EDGECAPACITANCE, so halving the width takes at most 3.7 % off it (Metal2, the worst routed layer), that is 0.049 pF and that share of the 0.154 mW these wires cost. Normal spacing would add coupling and take back part of it.
- tree builder: The tree buffers are 1148 sg13g2_buf_16. Smaller buffers leave the nets' switching as it is and can save at most the buffers' internal power (12.153 mW) and the switching that their input pins cost their drivers (2.090 mW).
- dummy loads: Removing the tree builder's dummy loads saves their own power and the switching of their input capacitance on the nets that drive them (0.356 mW).
- balancing chains: Removing every balancing chain saves at most the chains' own power. The pin that a chain drives stays on the net above it, so nothing upstream changes.
- SRAM clock feeds: At most the feeds' and lead chains' power (0.073 mW of it in the lead chains). Each SRAM clock pin still needs a driver, so the saving is less.
- clock gates: The gates cost only their own power, and they save far more below them.
- ECO fanout splits: At most their own power, if the tree builder kept every net to eight loads itself.
- PHY hold buffers: At most their own power, if the clock reached the PHY registers early enough for the input hold without them.
- SRAM write hold buffers: At most their own power, if the SRAM clock lead covered the write ports' hold alone.

The registers' clock pins (13.784 mW) and the wire and pin load of the leaf nets stay with any tree. Only more clock gating, or fewer and shorter leaf wires, reach them.

The TSV written beside this file holds the same figures, one row per group, domain, part, part and clock, hold class and bound. Its share_pct is taken of the clock group for domains and parts, and of the whole design for groups and hold buffers.
