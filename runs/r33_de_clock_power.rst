.. Written by scripts/clock_power.py from /var/cache/r33/main/build/de/signoff_record/rosarno_drx_de

Clock network power of rosarno_drx_de
=====================================

Sign-off puts 43.380 mW on the design in the run test=workload (mode func, corner typ_1p20V_25C), and 13.913 mW of it (32.1 %) in its clock group. This note splits that group by clock domain and by the step of the clock-tree flow that made each cell, and counts the hold buffers that the clock insertion costs. Power figures are sign-off's own per-instance figures (power/instances.tsv). Capacitances, connections and clock membership come from OpenROAD sessions (scripts/clock_power.tcl) that read the libraries, database, SPEF, constraints and activity of sign-off's power and clock sessions.

Our power session gives each of the 308593 instances exactly the figures of sign-off's table.

Groups
------

Sign-off's clock session (power/clocks.tcl) lists an instance in the clock group when one of its output pins carries a clock of the func mode, and in the sequential group when ``all_registers -cells`` returns it. The sums below put an instance of the clock list in the clock group first, an SRAM in the macro group next, then the sequential list, and everything else in the combinational group. The two lists do not overlap.

============= ========= ============= ============== ============ ========== ================ ===============
group         instances internal (mW) switching (mW) leakage (mW) total (mW) report.json (mW) difference (mW)
============= ========= ============= ============== ============ ========== ================ ===============
clock         1785      8.064         5.848          0.001        13.913     13.913           +0.00e+00
sequential    4960      15.942        2.112          0.003        18.058     18.058           +0.00e+00
combinational 301841    1.471         3.119          0.005        4.595      4.595            +0.00e+00
macro         7         6.771         0.042          0.002        6.814      6.814            +0.00e+00
all           308593    32.248        11.121         0.012        43.380     43.380           -8.14e-12
============= ========= ============= ============== ============ ========== ================ ===============

The largest difference between a group's sum and report.json is 0.0e+00 mW, which is rounding in the sums.
Our clock session finds 1785 instances with a clocked output pin against the 1785 of sign-off's list, 0 differing.
The instances include 1281 spare cells (``spare_*``), 1159 in the combinational group, 122 in the sequential group, with 0.006 mW in all.

Clock domains
-------------

Each cell of the clock network is counted in the clock of its output pin, and each net in the clock of its driver (a clock port's own net included). The register clock-pin power is the internal power of every register with all its other pins stopped (no transitions, duty as annotated), so the state conditions of the clock pin's tables weigh as in sign-off's run. It belongs to sign-off's sequential group. For an SRAM the kit's models put the read and write energy on the clock pin, so its figure is access power rather than clock load.

========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clock     MHz   cells internal (mW) switching (mW) total (mW) share (%) nets wire (pF) pin (pF) registers clock pins (mW) SRAM clock pins SRAM clock pins (mW)
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clk_rx    120.0 1159  6.006         4.478          10.485     75.4      1160 15.874    17.679   3259      11.102          8               5.620
clk_pix_a 99.0  234   1.293         0.897          2.190      15.7      235  3.581     3.404    527       1.714           4               0.203
clk_pix_b 45.0  217   0.596         0.384          0.980      7.0       218  3.186     3.363    524       0.773           2               0.152
pclk      50.0  156   0.130         0.068          0.198      1.4       157  1.819     2.620    459       0.134           0               0.000
clk_ref   25.0  19    0.038         0.021          0.060      0.4       20   0.238     0.398    69        0.065           0               0.000
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================

Across the domains the registers' clock pins take 13.788 mW, which is 86.5 % of the registers' internal power and 76.4 % of the sequential group. Together with the clock group, 27.700 mW (63.9 % of the design) goes on clock edges whatever the data do.
Every cell of the clock group carries exactly one clock.
The 122 clock pins of spare cells (0.006 mW, 4 of them with a clock) are left out as well.

Parts of the clock network
--------------------------

The clock-tree hooks build the network in steps, and each step names its cells, so a cell is classified by its name and then checked against the structure that its step makes. Wire and pin capacitance are those of the nets the part drives. Wire switching is each driver's switching power times its net's wire share of the capacitance. The upstream column is the switching that the part's input pins cost the clock cells driving them, by the same share.

===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
part                                                  cells internal per cell (uW) internal (mW) switching (mW) total (mW) share (%) wire (pF) pin (pF) wire switching (mW) upstream (mW) fanout mean/max
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
trunk and zone feeds: CLK_RX trunk (clk_rx_trunk_*)   5     17.58                  0.088         0.063          0.151      1.1       0.263     0.104    0.045               0.012         1.2/2
trunk and zone feeds: zone feed repeaters (clkzone_*) 29    10.97                  0.318         0.171          0.489      3.5       1.079     0.452    0.122               0.047         1.1/4
trunk and zone feeds: zone roots (clkzone_*)          11    11.31                  0.124         0.050          0.175      1.3       0.127     0.243    0.017               0.021         2.0/6
tree builder: tree buffers (clkbuf_*, delaybuf_*)     1150  5.37                   6.175         4.480          10.656     76.6      20.019    21.960   2.212               1.051         5.2/8
tree builder: dummy loads (clkload*)                  0     -                      0.000         0.000          0.000      0.0       0.000     0.000    0.000               0.000         -
balancing chains: before zone roots and clock gates   111   1.27                   0.141         0.098          0.239      1.7       0.233     0.402    0.038               0.041         1.0/1
balancing chains: before tree buffers                 351   1.25                   0.440         0.501          0.941      6.8       0.409     2.710    0.059               0.126         1.0/1
balancing chains: own chains to register groups       15    2.68                   0.040         0.015          0.055      0.4       0.032     0.053    0.006               0.008         1.1/2
balancing chains: other clkdly chains                 0     -                      0.000         0.000          0.000      0.0       0.000     0.000    0.000               0.000         -
SRAM clock feeds: feed buffers (clkbuf_sram_*)        39    15.36                  0.599         0.376          0.976      7.0       1.972     0.502    0.300               0.103         1.4/2
SRAM clock feeds: lead chains (clkdly_*)              36    0.94                   0.034         0.030          0.064      0.5       0.090     0.158    0.011               0.010         1.0/1
clock gates: sg13g2_slgcp_1                           32    1.71                   0.055         0.019          0.074      0.5       0.163     0.318    0.012               0.023         1.1/3
ECO fanout splits: *_split_* buffers                  6     8.30                   0.050         0.045          0.095      0.7       0.167     0.399    0.014               0.008         8.0/8
clock port nets (no cell)                             0     -                      0.000         0.000          0.000      0.0       0.143     0.163    0.000               0.000         -
all parts                                             1785  -                      8.064         5.848          13.913     100.0     24.698    27.465   2.834               1.450         -
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============

The same parts by clock, in mW:

==================== ====== ========= ========= ===== =======
part                 clk_rx clk_pix_a clk_pix_b pclk  clk_ref
==================== ====== ========= ========= ===== =======
trunk and zone feeds 0.299  0.340     0.175     0.000 0.000
tree builder         8.450  1.301     0.683     0.175 0.045
balancing chains     1.060  0.121     0.034     0.019 0.000
SRAM clock feeds     0.631  0.357     0.052     0.000 0.000
clock gates          0.045  0.016     0.009     0.004 0.000
ECO fanout splits    0.000  0.055     0.026     0.000 0.014
==================== ====== ========= ========= ===== =======

The rules, in the order they are applied:

- CLK_RX trunk: ``clk_rx_trunk_<n>``, the sg13g2_buf_16 chain that pre_cts.tcl places from the clk_rx pin to the centre of its sinks.
- Zone feeds: ``clkzone_<n>``, the buffers that pre_cts.tcl puts on the way round a FIFO pillar. A zone root drives the tree below it, and a repeater drives only the next zone buffer or a chain in front of one.
- SRAM clock feeds: ``clkbuf_sram_<n>`` from post_cts.tcl, and every ``clkdly_<n>`` chain whose last stage drives one of them (the lead chains).
- Balancing chains: the other ``clkdly_<n>`` cells, split into chains as clock_trim.tcl does (a stage whose output feeds one more clkdly cell alone continues the chain), and sorted by what the last stage drives: a zone root or clock gate (the balance points), one tree buffer, or a group of registers (a chain of its own, ending in a sg13g2_buf_4).
- Clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1 cells.
- ECO fanout splits: buffers named ``<net>_split_<n>``, which eco.tcl puts on clock nets with more than eight loads.
- Tree builder: the remaining ``clkbuf_*`` and ``delaybuf_*`` cells of clock_tree_synthesis, and its dummy loads ``clkload<n>``.

The 336 chains hold 513 cells, from 1 to 15 stages. The highest index left is clkdly_552, so at least 40 of the delay buffers that post_cts.tcl numbered were taken out later (the ECO stage trims the chains on the extracted wires).

The structure checks:

- 5 trunk buffers, 5 of them in one chain from the clk_rx port: as expected.
- 506 sg13g2_buf_1 of the clock group drive a single cell, and with the 7 sg13g2_buf_4 that end chains they make up exactly the 513 clkdly_* cells: as expected.
- 14 SRAM clock pins reach 75 of the 75 feed and lead-chain cells: as expected.
- 0 dummy loads, 0 of them with a load: as expected.
- 0 clock-group cells fall in no part.
- The parts add up to 13.913 mW against the clock group's 13.913 mW.

Hold buffers
------------

Hold repair names its buffers ``hold<n>`` (575 sg13g2_dlygate4sd3_1 here). Each one is classified by its fan-in and fan-out cones, followed through combinational cells to the registers, SRAMs and ports. A PHY input path starts at one of the 33 ports that the constraints time against clk_rx and ends at a clk_rx register. An SRAM write input ends at a write-port address, data, write enable or memory enable pin (A_ADDR, A_DIN, A_WEN, A_MEN), and a read input at B_ADDR, B_MEN or B_REN. A scan input ends only at scan data pins (SCD). The last column checks the class against the worst hold path through the buffer in our clock session.

============================== ======= ============= ============== ========== ========= ======== ===========
path                           buffers internal (mW) switching (mW) total (mW) wire (pF) pin (pF) same by STA
============================== ======= ============= ============== ========== ========= ======== ===========
PHY inputs to clk_rx registers 129     0.140         0.026          0.166      0.427     0.264    129
SRAM write-port inputs         61      0.047         0.093          0.141      3.266     0.445    61
SRAM read-port inputs          52      0.009         0.010          0.019      0.938     0.206    52
scan data inputs (SCD)         315     0.050         0.029          0.078      3.408     0.915    315
other paths                    18      0.001         0.000          0.001      0.121     0.070    16
all hold buffers               575     0.247         0.157          0.404                         573
============================== ======= ============= ============== ========== ========= ======== ===========

The PHY inputs and the SRAM write ports are the two hold repairs that the clock tree decides. The PHY's data may change 0.50 ns after the clock edge at the pins (the constraints' smallest minimum input delay), while CLK_RX reaches the PHY registers 1.50 ns after the pin on average at the typical corner (report.json), so the difference is made up in delay cells. The SRAM write ports get part of their hold from the SRAM clock lead and the rest from these buffers.
The PHY buffers sit on 33 of the 33 PHY inputs. The hold buffers are in sign-off's combinational group, so they are not part of the clock group's 13.913 mW.
The 61 spare delay cells are left out too.

What a fix can recover
----------------------

Each figure is an upper bound read from the tables above, not a result of a changed layout.

======================= ======== ============
part                    now (mW) at most (mW)
======================= ======== ============
trunk and zone feeds    0.815    0.006
tree builder            10.656   7.226
dummy loads             0.000    0.000
balancing chains        1.234    1.234
SRAM clock feeds        1.040    1.040
clock gates             0.074    0.074
ECO fanout splits       0.095    0.095
PHY hold buffers        0.166    0.166
SRAM write hold buffers 0.141    0.141
======================= ======== ============

- trunk and zone feeds: The clock_trunk rule's nets carry 1.352 pF of wire. In the kit's LEF a wire's capacitance per micron is CPERSQDIST x width + 2 x EDGECAPACITANCE, so halving the width takes at most 3.7 % off it (Metal2, the worst routed layer), that is 0.051 pF and that share of the 0.158 mW these wires cost. Normal spacing would add coupling and take back part of it.
- tree builder: The tree buffers are 1150 sg13g2_buf_8. Smaller buffers leave the nets' switching as it is and can save at most the buffers' internal power (6.175 mW) and the switching that their input pins cost their drivers (1.051 mW).
- dummy loads: Removing the tree builder's dummy loads saves their own power and the switching of their input capacitance on the nets that drive them (0.000 mW).
- balancing chains: Removing every balancing chain saves at most the chains' own power. The pin that a chain drives stays on the net above it, so nothing upstream changes.
- SRAM clock feeds: At most the feeds' and lead chains' power (0.064 mW of it in the lead chains). Each SRAM clock pin still needs a driver, so the saving is less.
- clock gates: The gates cost only their own power, and they save far more below them.
- ECO fanout splits: At most their own power, if the tree builder kept every net to eight loads itself.
- PHY hold buffers: At most their own power, if the clock reached the PHY registers early enough for the input hold without them.
- SRAM write hold buffers: At most their own power, if the SRAM clock lead covered the write ports' hold alone.

The registers' clock pins (13.788 mW) and the wire and pin load of the leaf nets stay with any tree. Only more clock gating, or fewer and shorter leaf wires, reach them.

The TSV written beside this file holds the same figures, one row per group, domain, part, part and clock, hold class and bound. Its share_pct is taken of the clock group for domains and parts, and of the whole design for groups and hold buffers.
