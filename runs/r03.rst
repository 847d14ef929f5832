r03: first placement of the complete RTL
=========================================

The first run on the complete RTL placed three rows of FIFO SRAMs in the east
two-thirds (A0 and A2 at the south edge, A1 and A3 across the middle, B0 and
B1 at the north edge) and the RS delay buffer lying in the west column at
y = 855 um, pins south. Timing at placement was close to the clock, but a
trial global route (``scripts/place_congestion.tcl``) could not route it.

================= ========= =========
clock (slow)      WNS (ns)  TNS (ns)
================= ========= =========
clk_rx            -0.325    -1.423
clk_pix_a         0.772     0
clk_pix_b         9.225     0
pclk              4.518     0
clk_ref           36.919    0
================= ========= =========

Density by region, as cell area over the area left free by macros and
keep-outs (``scripts/place_picture.py``; register shares by unit)::

    west column, below the delay buffer    40.0%  (u_rsdec 56%, u_sched 24%, u_link 15%)
    west column, beside the delay buffer   56.5%  (u_rsdec 48%, u_sched 28%, u_pix_a 24%)
    west column, above the delay buffer    43.9%  (u_apb 39%, u_cnt_rx 18%, u_pix_a 12%)
    A band (FIFO A, pixel engine A)        36.4%  (u_track_a 23%, u_pix_a 21%, u_sched 21%)
    B band (FIFO B, pixel engine B)        32.5%  (u_parser 43%, u_pix_b 18%, u_track_b 12%)

Trial global route overflow, by region::

    over the middle row   5332 H  11318 V
    west column           7842 H   8319 V
    B band                1268 H   1275 V
    A band                 118 H      8 V

Nothing but Metal5 runs over an SRAM, and Metal5 runs east-west, so the
middle row closes the die to north-south wires from x = 754 um to the east
edge. The placer still spread rx logic into both bands: 1,058 nets cross the
middle row east of the west column (parser 189, scheduler 183, tracker A 163,
tracker B 157, unnamed gates 270). The lying delay buffer filled 703 of the
west column's 744 um and left a 41 um slit beside the middle row, so the west
column could not take those nets either (``r03_place.png``: overflowing
gcells in red).

The fix was to stand the delay buffer upright at the west edge (run r04).
A fence for the rx logic in the west column was tried as well and dropped:
the global placer counted every macro of the die into the fence's fixed
area, reported a utilization of -190% and a density of -1.89, and placed
nothing usefully.

The worst clk_rx path runs in the container parser, from ``word_valid_q``
through the word-select decode (2.6 ns, a fanout of 30 buffered in four
stages) into the CRC-32 update, nine XNOR levels deep (4.4 ns), to
``crc_q[23]``.
