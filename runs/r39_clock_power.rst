.. Written by scripts/clock_power.py from /var/cache/r39/main/build/signoff_record/rosarno_drx

Clock network power of rosarno_drx
==================================

Sign-off puts 43.473 mW on the design in the run test=workload (mode func, corner typ_1p20V_25C), and 14.078 mW of it (32.4 %) in its clock group. This note splits that group by clock domain and by the step of the clock-tree flow that made each cell, and counts the hold buffers that the clock insertion costs. Power figures are sign-off's own per-instance figures (power/instances.tsv). Capacitances, connections and clock membership come from OpenROAD sessions (scripts/clock_power.tcl) that read the libraries, database, SPEF, constraints and activity of sign-off's power and clock sessions.

Our power session gives each of the 307584 instances exactly the figures of sign-off's table.

Groups
------

Sign-off's clock session (power/clocks.tcl) lists an instance in the clock group when one of its output pins carries a clock of the func mode, and in the sequential group when ``all_registers -cells`` returns it. The sums below put an instance of the clock list in the clock group first, an SRAM in the macro group next, then the sequential list, and everything else in the combinational group. The two lists do not overlap.

============= ========= ============= ============== ============ ========== ================ ===============
group         instances internal (mW) switching (mW) leakage (mW) total (mW) report.json (mW) difference (mW)
============= ========= ============= ============== ============ ========== ================ ===============
clock         1537      8.265         5.812          0.001        14.078     14.078           +0.00e+00
sequential    4982      15.972        2.064          0.003        18.040     18.040           +0.00e+00
combinational 301058    1.460         3.077          0.005        4.542      4.542            +0.00e+00
macro         7         6.771         0.040          0.002        6.813      6.813            +0.00e+00
all           307584    32.468        10.994         0.012        43.473     43.473           -7.53e-12
============= ========= ============= ============== ============ ========== ================ ===============

The largest difference between a group's sum and report.json is 0.0e+00 mW, which is rounding in the sums.
Our clock session finds 1537 instances with a clocked output pin against the 1537 of sign-off's list, 0 differing.
The instances include 1386 spare cells (``spare_*``), 1254 in the combinational group, 132 in the sequential group, with 0.000 mW in all.

Clock domains
-------------

Each cell of the clock network is counted in the clock of its output pin, and each net in the clock of its driver (a clock port's own net included). The register clock-pin power is the internal power of every register with all its other pins stopped (no transitions, duty as annotated), so the state conditions of the clock pin's tables weigh as in sign-off's run. It belongs to sign-off's sequential group. For an SRAM the kit's models put the read and write energy on the clock pin, so its figure is access power rather than clock load.

========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clock     MHz   cells internal (mW) switching (mW) total (mW) share (%) nets wire (pF) pin (pF) registers clock pins (mW) SRAM clock pins SRAM clock pins (mW)
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================
clk_rx    120.0 916   6.061         4.400          10.461     74.3      917  15.681    17.560   3264      11.126          8               5.620
clk_pix_a 99.0  254   1.471         0.925          2.396      17.0      255  3.518     3.598    528       1.720           4               0.203
clk_pix_b 45.0  210   0.578         0.401          0.980      7.0       211  3.518     3.325    525       0.775           2               0.152
pclk      50.0  138   0.116         0.067          0.182      1.3       139  1.836     2.517    464       0.139           0               0.000
clk_ref   25.0  19    0.038         0.020          0.058      0.4       20   0.204     0.398    69        0.065           0               0.000
========= ===== ===== ============= ============== ========== ========= ==== ========= ======== ========= =============== =============== ====================

Across the domains the registers' clock pins take 13.825 mW, which is 86.6 % of the registers' internal power and 76.6 % of the sequential group. Together with the clock group, 27.903 mW (64.2 % of the design) goes on clock edges whatever the data do.
Every cell of the clock group carries exactly one clock.
The 132 clock pins of spare cells (0.000 mW, 0 of them with a clock) are left out as well.

Parts of the clock network
--------------------------

The clock-tree hooks build the network in steps, and each step names its cells, so a cell is classified by its name and then checked against the structure that its step makes. Wire and pin capacitance are those of the nets the part drives. Wire switching is each driver's switching power times its net's wire share of the capacitance. The upstream column is the switching that the part's input pins cost the clock cells driving them, by the same share.

===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
part                                                  cells internal per cell (uW) internal (mW) switching (mW) total (mW) share (%) wire (pF) pin (pF) wire switching (mW) upstream (mW) fanout mean/max
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============
trunk and zone feeds: CLK_RX trunk (clk_rx_trunk_*)   5     17.76                  0.089         0.090          0.179      1.3       0.348     0.173    0.060               0.012         2.0/6
trunk and zone feeds: zone feed repeaters (clkzone_*) 36    12.78                  0.460         0.222          0.682      4.8       1.232     0.543    0.155               0.072         1.1/4
trunk and zone feeds: zone roots (clkzone_*)          10    11.77                  0.118         0.046          0.164      1.2       0.108     0.235    0.013               0.020         2.1/6
tree builder: tree buffers (clkbuf_*, delaybuf_*)     1214  5.51                   6.686         4.896          11.583     82.3      20.341    24.468   2.221               1.139         5.0/8
tree builder: dummy loads (clkload*)                  0     -                      0.000         0.000          0.000      0.0       0.000     0.000    0.000               0.000         -
balancing chains: before zone roots and clock gates   84    1.25                   0.105         0.076          0.181      1.3       0.165     0.334    0.027               0.030         1.0/1
balancing chains: before tree buffers                 74    0.83                   0.062         0.050          0.112      0.8       0.151     0.336    0.015               0.018         1.0/1
balancing chains: own chains to register groups       4     2.45                   0.010         0.005          0.014      0.1       0.019     0.015    0.003               0.002         1.2/2
balancing chains: other clkdly chains                 0     -                      0.000         0.000          0.000      0.0       0.000     0.000    0.000               0.000         -
SRAM clock feeds: feed buffers (clkbuf_sram_*)        42    15.25                  0.641         0.375          1.016      7.2       1.958     0.554    0.291               0.110         1.3/2
SRAM clock feeds: lead chains (clkdly_*)              34    0.97                   0.033         0.028          0.061      0.4       0.092     0.138    0.011               0.010         1.0/1
clock gates: sg13g2_slgcp_1                           32    1.71                   0.055         0.017          0.072      0.5       0.151     0.301    0.011               0.023         1.1/2
ECO fanout splits: *_split_* buffers                  2     3.69                   0.007         0.007          0.015      0.1       0.058     0.139    0.002               0.001         8.0/8
clock port nets (no cell)                             0     -                      0.000         0.000          0.000      0.0       0.136     0.163    0.000               0.000         -
all parts                                             1537  -                      8.265         5.812          14.078     100.0     24.757    27.399   2.810               1.436         -
===================================================== ===== ====================== ============= ============== ========== ========= ========= ======== =================== ============= ===============

The same parts by clock, in mW:

==================== ====== ========= ========= ===== =======
part                 clk_rx clk_pix_a clk_pix_b pclk  clk_ref
==================== ====== ========= ========= ===== =======
trunk and zone feeds 0.535  0.340     0.149     0.000 0.000
tree builder         9.054  1.583     0.733     0.169 0.044
balancing chains     0.172  0.098     0.029     0.010 0.000
SRAM clock feeds     0.657  0.358     0.062     0.000 0.000
clock gates          0.045  0.017     0.007     0.004 0.000
ECO fanout splits    0.000  0.000     0.000     0.000 0.015
==================== ====== ========= ========= ===== =======

The rules, in the order they are applied:

- CLK_RX trunk: ``clk_rx_trunk_<n>``, the sg13g2_buf_16 chain that pre_cts.tcl places from the clk_rx pin to the centre of its sinks.
- Zone feeds: ``clkzone_<n>``, the buffers that pre_cts.tcl puts on the way round a FIFO pillar. A zone root drives the tree below it, and a repeater drives only the next zone buffer or a chain in front of one.
- SRAM clock feeds: ``clkbuf_sram_<n>`` from post_cts.tcl, and every ``clkdly_<n>`` chain whose last stage drives one of them (the lead chains).
- Balancing chains: the other ``clkdly_<n>`` cells, split into chains as clock_trim.tcl does (a stage whose output feeds one more clkdly cell alone continues the chain), and sorted by what the last stage drives: a zone root or clock gate (the balance points), one tree buffer, or a group of registers (a chain of its own, ending in a sg13g2_buf_4).
- Clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1 cells.
- ECO fanout splits: buffers named ``<net>_split_<n>``, which eco.tcl puts on clock nets with more than eight loads.
- Tree builder: the remaining ``clkbuf_*`` and ``delaybuf_*`` cells of clock_tree_synthesis, and its dummy loads ``clkload<n>``.

The 63 chains hold 196 cells, from 1 to 14 stages. The highest index left is clkdly_220, so at least 25 of the delay buffers that post_cts.tcl numbered were taken out later (the ECO stage trims the chains on the extracted wires).

The structure checks:

- 5 trunk buffers, 5 of them in one chain from the clk_rx port: as expected.
- 192 sg13g2_buf_1 of the clock group drive a single cell, and with the 4 sg13g2_buf_4 that end chains they make up exactly the 196 clkdly_* cells: as expected.
- 14 SRAM clock pins reach 76 of the 76 feed and lead-chain cells: as expected.
- 0 dummy loads, 0 of them with a load: as expected.
- 0 clock-group cells fall in no part.
- The parts add up to 14.078 mW against the clock group's 14.078 mW.

Hold buffers
------------

Hold repair names its buffers ``hold<n>`` (641 sg13g2_dlygate4sd3_1 here). Each one is classified by its fan-in and fan-out cones, followed through combinational cells to the registers, SRAMs and ports. A PHY input path starts at one of the 33 ports that the constraints time against clk_rx and ends at a clk_rx register. An SRAM write input ends at a write-port address, data, write enable or memory enable pin (A_ADDR, A_DIN, A_WEN, A_MEN), and a read input at B_ADDR, B_MEN or B_REN. A scan input ends only at scan data pins (SCD). The last column checks the class against the worst hold path through the buffer in our clock session.

============================== ======= ============= ============== ========== ========= ======== ===========
path                           buffers internal (mW) switching (mW) total (mW) wire (pF) pin (pF) same by STA
============================== ======= ============= ============== ========== ========= ======== ===========
PHY inputs to clk_rx registers 132     0.143         0.023          0.166      0.341     0.268    132
SRAM write-port inputs         51      0.038         0.083          0.121      3.047     0.372    51
SRAM read-port inputs          45      0.008         0.007          0.015      0.870     0.158    45
scan data inputs (SCD)         369     0.009         0.004          0.013      5.160     1.073    369
other paths                    44      0.002         0.001          0.003      0.186     0.191    33
all hold buffers               641     0.200         0.118          0.319                         630
============================== ======= ============= ============== ========== ========= ======== ===========

The PHY inputs and the SRAM write ports are the two hold repairs that the clock tree decides. The PHY's data may change 0.50 ns after the clock edge at the pins (the constraints' smallest minimum input delay), while CLK_RX reaches the PHY registers 1.48 ns after the pin on average at the typical corner (report.json), so the difference is made up in delay cells. The SRAM write ports get part of their hold from the SRAM clock lead and the rest from these buffers.
The PHY buffers sit on 33 of the 33 PHY inputs. The hold buffers are in sign-off's combinational group, so they are not part of the clock group's 14.078 mW.
The 66 spare delay cells are left out too.

What a fix can recover
----------------------

Each figure is an upper bound read from the tables above, not a result of a changed layout.

======================= ======== ============
part                    now (mW) at most (mW)
======================= ======== ============
trunk and zone feeds    1.025    0.008
tree builder            11.583   7.825
dummy loads             0.000    0.000
balancing chains        0.308    0.308
SRAM clock feeds        1.077    1.077
clock gates             0.072    0.072
ECO fanout splits       0.015    0.015
PHY hold buffers        0.166    0.166
SRAM write hold buffers 0.121    0.121
======================= ======== ============

- trunk and zone feeds: The clock_trunk rule's nets carry 1.577 pF of wire. In the kit's LEF a wire's capacitance per micron is CPERSQDIST x width + 2 x EDGECAPACITANCE, so halving the width takes at most 3.7 % off it (Metal2, the worst routed layer), that is 0.059 pF and that share of the 0.204 mW these wires cost. Normal spacing would add coupling and take back part of it.
- tree builder: The tree buffers are 1214 sg13g2_buf_8. Smaller buffers leave the nets' switching as it is and can save at most the buffers' internal power (6.686 mW) and the switching that their input pins cost their drivers (1.139 mW).
- dummy loads: Removing the tree builder's dummy loads saves their own power and the switching of their input capacitance on the nets that drive them (0.000 mW).
- balancing chains: Removing every balancing chain saves at most the chains' own power. The pin that a chain drives stays on the net above it, so nothing upstream changes.
- SRAM clock feeds: At most the feeds' and lead chains' power (0.061 mW of it in the lead chains). Each SRAM clock pin still needs a driver, so the saving is less.
- clock gates: The gates cost only their own power, and they save far more below them.
- ECO fanout splits: At most their own power, if the tree builder kept every net to eight loads itself.
- PHY hold buffers: At most their own power, if the clock reached the PHY registers early enough for the input hold without them.
- SRAM write hold buffers: At most their own power, if the SRAM clock lead covered the write ports' hold alone.

The registers' clock pins (13.825 mW) and the wire and pin load of the leaf nets stay with any tree. Only more clock gating, or fewer and shorter leaf wires, reach them.

The TSV written beside this file holds the same figures, one row per group, domain, part, part and clock, hold class and bound. Its share_pct is taken of the clock group for domains and parts, and of the whole design for groups and hold buffers.
