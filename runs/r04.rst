r04: delay buffer upright at the west edge
===========================================

The delay buffer now stands upright (R90) at the west edge, pins east toward
the decoder, centred on the die's height. The west column keeps 577 um of
its width for logic and north-south wires. All clocks met at placement.

========== ========= ========= ============= =============
run        clk_rx    clk_pix_a overflow H    overflow V
           WNS (ns)  WNS (ns)
========== ========= ========= ============= =============
r03        -0.325    0.772     14571         20922
r04        0.025     1.123     3009          16520
========== ========= ========= ============= =============

Horizontal overflow fell by four fifths, but 15,929 of the vertical overflow
stayed in the west column beside the middle row (``r04_place.png``). With
the middle row spanning from the west column to the east edge, every
north-south net between the south and north halves of the die still has to
pass through the west column, at the height of the middle row, where the
decoder already fills it.

The middle row therefore goes in run r05: FIFO A1 and A3 stand upright as
pillars over A0 and A2, pins facing each other, so that north-south wires
pass east of the west column on both sides of each pillar.
