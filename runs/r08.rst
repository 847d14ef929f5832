r08: first full pass to GDS
===========================

The placed design of r05 with the built clock trees, timing repair at both
corners after the tree and after global routing, detailed routing, antenna
repair, fill and GDS, then ``signoff run signoff/rosarno_drx.toml --record``
in full. The chains are still the unbalanced ones of r05.

Global routing closes without overflow once Metal5 keeps its full capacity.
With a 0.1 reduction it left four overflows between the strap pairs over
FIFO A1, where a routing cell reads as full while the tracks beside the straps
are free::

    Layer   Resource   Demand   Usage (%)   Overflow
    Metal2    289334   135992     47.00%      0
    Metal3    413521   178231     43.10%      0
    Metal4    470536   172049     36.56%      0
    Metal5    595068    63482     10.67%      4     (0.1 reduction)
    Total    1851184   545705     29.48%      0     (no reduction on Metal5)

The detailed router reached zero violations in the fourth iteration
(20,808, 8,174, 7,247, 265, 0), and five antenna rounds left none. The flow
took 49 minutes from global routing to GDS on eight threads, 34 of them in
detailed routing with its antenna rounds. Sign-off took 40 minutes on six
threads, most of it in DRC, which ran alongside the other checks.

================================= ======================================
sign-off item                     r08
================================= ======================================
setup, func, slow                 -1.325 ns, 88 of 10,049 endpoints, -22.1 ns
setup, func, typical and fast     +2.092 ns, +3.049 ns
hold, func, slow / typ / fast     -0.077 / -0.068 / -0.063 ns (SRAM data inputs)
router violations, DRC, LVS       0, 0 (drc passes), lvs passes
antenna, grid, macros, routing    pass
cell area (without fill)          731,406 um2, 59.4% of the core with macros
clock-pin slew at typical         278 ps at the worst of 10 pins (limit 150)
================================= ======================================

Failure classes:

- Names. The five CLK_RX trunk nets had their buffers' names. A SPEF node
  such as ``clk_rx_trunk_1:16`` then reads as a pin of the buffer, so the
  parasitics check fails, and Yosys refuses the netlist, which stops rtl,
  equiv, structure, crossings, gatesim, power and ir before they judge
  anything. The trunk nets are now named ``clk_rx_trunk_net_N``, and the ECO
  stage renames any such net.
- Long weak nets. Paths between the parser and the tracker A slot banks
  cross FIFO A1 and reach 236 fF on an ``sg13g2_nor2_1`` (3.0 ns of slew).
  Sign-off reads wire capacitance 12% above the nominal extraction at the
  slow corner, so 45 pins are over the slew limit and 77 over the
  capacitance limit, and the setup misses come from these nets. The ECO stage
  repairs slew and capacitance with 20% margins and setup with 0.15 ns.
- SRAM pins. ``A_MEN`` and ``A_WEN`` of the delay buffer are over the macro's
  0.476 ns slew limit at typical, and three data inputs of FIFO A3 miss hold
  by up to 77 ps. Both are repaired in the ECO stage.
- Clock fanout and slew. ``clkbuf_0_clk_ref`` drives 16 buffers, and a 12-load
  leaf under a tracker gate gives 278 ps of clock slew. The ECO stage splits
  clock nets over eight loads.
- Port buffers. The scan ports meet flops and gates directly, since the
  chains are stitched after the flow's port buffering (14 ports). The ECO
  stage adds a buffer at each.
- Configuration. The crossings check needs a ``[[crossing]]`` entry for every
  crossing, and structure an ``[[allow]]`` entry for the two reserved read
  bits and the unread address and write-data bits. Neither was written yet.

Passed: lock, design, size, bench, coverage, mutants, placement, antenna,
grid, macros, routing, lvs, drc, corners, constrained, sdc, exceptions,
goals.

.. image:: r08_final.png
