r05: FIFO A1 and A3 as pillars
==============================

The middle row is gone. FIFO A1 and A3 stand upright (R90 and R270) as
pillars centred over A0 and A2, halfway between the south and north rows,
with their pins facing each other across the centre, where pixel engine A
reads all four banks. North-south wires now pass east of the west column on
both sides of each pillar, and east-west wires cross the pillars on Metal5 as
before.

The trial global route closes without overflow::

    Layer   Resource   Demand   Usage (%)   Overflow
    Metal2    360122   170505     47.35%      0
    Metal3    423130   177917     42.05%      0
    Metal4    361291   131697     36.45%      0
    Metal5    441218    42646      9.67%      0
    Total    1585761   522765     32.97%      0

================= ========= ========= ===========
clock (slow)      r03 WNS   r04 WNS   r05 WNS
================= ========= ========= ===========
clk_rx            -0.325    0.025     0.305
clk_pix_a         0.772     1.123     0.612
clk_pix_b         9.225     9.245     9.263
pclk              4.518     4.971     4.558
clk_ref           36.919    37.249    36.951
================= ========= ========= ===========

Every clock meets at the slow corner with scan flops, clock gates, the 5%
derates and the specification's setup uncertainty. Hold is not repaired
before the clock tree (worst -0.297 ns at clk_rx, ideal clocks).

Two tools needed a way round. ``place_macro`` takes an R270 macro's box as
if it were R0 when it checks the core's bounds (MPL-0034), so the macros are
placed by odb on the site and row grid. The detailed placement optimizer
(``improve_placement``) then moved cells off the die beside the R270 pillar
(DPL-0201, 1,479 cells off their sites), so ``ENABLE_DPO`` is 0. The density
by region (``scripts/place_picture.py``, register shares in brackets)::

    west column, south half   52.1%  (u_rsdec 53%, u_sched 18%, u_link 15%)
    west column, north half   52.7%  (u_sched 23%, u_apb 22%, u_cnt_rx 10%)
    middle, south half        50.3%  (u_parser 45%, u_rsdec 20%, u_pix_a 14%)
    middle, north half        45.1%  (u_pix_b 29%, u_track_b 26%, u_pix_a 17%)
