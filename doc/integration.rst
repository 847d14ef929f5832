Rosarno-DRX integration notes
=============================

Rosarno-DRX is delivered as one hard block with its GDS, LEF, Liberty views for
the slow and fast corners, the netlist, SPEF and the constraints of both modes.
This note lists what the chip must provide around it.

Placement and pins
------------------

The block is a 1.6:1 rectangle with its long side east to west. The PHY sits
at the die's southwest corner, so every PHY port lies on the western third of
the block's south edge. The display outputs and pixel clocks are on the east
edge, towards the display transmitter. APB, ``clk_ref``, ``rst_n``, ``irq`` and the
test ports are on the north edge.

PHY edge pin order
~~~~~~~~~~~~~~~~~~

The PHY pins lie on Metal2 along the south edge, from west to east, at a
pitch of 7.2 um (15 routing tracks) from x = 30.24 um, where x is the pin
centre measured from the west edge of the block. The pin placement script of
the flow sets this order, and the floorplan check holds every placed run to
it.

====== ========================================= =====================
order  pins, west to east                         x of the first (um)
====== ========================================= =====================
1-32   ``phy_rx_data[31]`` to ``phy_rx_data[0]``  30.24
33     ``phy_rx_valid``                           260.64
34     ``clk_rx``                                 267.84
35     ``phy_lock``                               275.04
36     ``phy_tx_valid``                           282.24
37-52  ``phy_tx_data[15]`` to ``phy_tx_data[0]``  289.44
====== ========================================= =====================

The last pin, ``phy_tx_data[0]``, is at x = 397.44 um, inside the western
third of the south edge.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south.
The block draws nothing on TopMetal2, which belongs to the chip. We assume that
the chip's TopMetal2 straps run east to west, 10 um wide, and that they connect
to our TopMetal1 straps wherever they cross. One VDD and one VSS strap lie in
every 180 um, centred at the heights below, which are measured from the south
edge of the block (k = 0, 1, 2 and so on, while the strap lies on the block).

====== ==================
strap  centre y (um)
====== ==================
VDD    45 + 180 k
VSS    135 + 180 k
====== ==================

Eight VDD and seven VSS straps cross the present outline. The static IR-drop
analysis feeds the grid only at their crossings with the TopMetal1 straps of
the same net, and each rail must stay within 3% of the supply there. A chip that
places its straps differently must repeat that analysis. The chip's own drop
adds to the block's, so the chip-level budget must leave room for it.

Where the chip's straps cross the block, the kit's TopMetal2 spacing rule
(TM2.bR) applies to them and to any TopMetal2 shape of the block: two lines
that run side by side for more than 50 um, one of them wider than 5 um, must
stand 5 um apart. With the straps above, the closest pair stands 80 um apart.
The kit's DRC deck runs TM2.bR only as a recommended rule, and in the version
we use it does not flag two 6 um lines 4 um apart, because the wide part that
it derives shields the measurement. Our layout checks therefore measure the
rule themselves, on the block's TopMetal2 merged with the straps above.

Clocks
------

============== ========= ======================================================
clock          frequency expectation
============== ========= ======================================================
``clk_rx``     120 MHz   from the PHY, held low through retraining, no glitch on
                         stop or start
``clk_pix_a``  99 MHz    from the display transmitter's PLL, stops while panel A
                         is off
``clk_pix_b``  45 MHz    from the display transmitter's PLL, stops while panel B
                         is off
``pclk``       50 MHz    may be gated by the power manager at any time
``clk_ref``    25 MHz    free-running whenever ``rst_n`` is high
============== ========= ======================================================

The clocks are asynchronous to each other and the block handles every
crossing inside. A stopped clock must stop without a short pulse. In scan shift
every clock port runs at 25 MHz.

Resets and static inputs
------------------------

``rst_n`` is asserted asynchronously and must stay low for at least 160 ns
(four CLK_REF cycles) with CLK_REF running. ``presetn`` must stay low for at
least two PCLK cycles. The block releases each of its domains itself, so the
chip needs no reset sequencing beyond these two. ``phy_lock`` is asynchronous.
``test_mode`` and ``scan_en`` are static in functional use and must be tied or
driven low. ``irq`` is a level from the CLK_REF domain and must be synchronized
by its reader.
