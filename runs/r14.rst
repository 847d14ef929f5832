r14: clock balancing and ECO trials on r13's placement
======================================================

Run r14 is a development run in ``build/dev1``. It starts from run r13's
placed database (``3_place.odb``, whose inputs the changes below do not
touch) and runs the tree step, global and detailed routing at six threads
(r13 used eight, so its routing is not r13's), then the ECO stage. It tried
the changes that r13 left open: clock balancing, the SRAM clock lead, the
slew at the SRAM inputs and the ECO stage. Its figures decided the flow of
the release run r15; they are not sign-off figures.

Tree step
---------

r13 hung the SRAM clock pins 0.5 ns before the median of each clock's
ungated registers and then balanced zone roots and clock gates against that
ungated median. In the pixel clocks most registers sit behind the engine's
clock gate, so the zone root in front of the gate got 13 buffers (1.35 ns)
to meet a median set by a few dozen ungated registers in the west, and the
gate's own zones were never compared (r13's final layout: CLK_PIXA from
1.014 to 3.661 ns at slow).

The tree step now balances by subtree (specification, clock trees, step 3)
and hangs the SRAMs afterwards, 0.2 ns before the median of all registers
(step 4). Arrivals from ``scripts/check_clock_tree.tcl`` on the tree step's
database, with placement estimates, rise arrival, no derate:

========== ===================== =====================
clock      first try             as built
========== ===================== =====================
CLK_RX     1.997 to 3.074, 1.077 2.110 to 2.484, 0.374
CLK_PIXA   1.113 to 2.755, 1.642 2.493 to 2.824, 0.331
CLK_PIXB   1.156 to 2.843, 1.687 2.582 to 2.931, 0.349
========== ===================== =====================

(slow corner, min to max and skew in ns, macros included.) The first try
hung SRAM feeds on nets inside the new delay chains: a ``sg13g2_buf_1``
then drove a ``sg13g2_buf_16`` input, each such stage took 0.3 to 0.5 ns,
and the 263 registers of the stream B picker behind that chain arrived at
3.07 ns. SRAM feeds now skip those nets. Registers beside a lower balance
point (each pixel engine's clock-gate register, the FIFO read bank
registers) were 1.5 ns early until they got chains of their own. At the fast
corner the built trees read 0.284, 0.164 and 0.160 ns of skew. The step adds
705 buffers to the trees.

The slew step at the SRAM inputs first ran ahead of global routing, where
its ``estimate_parasitics -placement`` made the global-route step's repair
stop::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

It runs at the end of the tree step instead, where it buffered three nets,
FIFO B0's write enable among them (0.537 ns, limit 0.5952).

Routing
-------

Global routing had no overflow, and setup read +0.46 ns at the flow's
global-route estimate (r13: +0.32 ns). Detailed routing ended with no
marker, and the flow's final report read +0.07 ns.

On the routed base layout the own check (nominal extraction, no derate,
slow corner) read skews of 0.537, 0.706 and 0.549 ns in CLK_RX, CLK_PIXA and
CLK_PIXB: the tree step judges on placement estimates, which read the long
tree wires slow, while a chain of ``sg13g2_buf_1`` hardly depends on its
wires, so the branches behind chains came out late. The ECO stage now trims
the chains on the extracted wires (``flow/clock_trim.tcl``); on this layout
that took 50 buffers out of 39 chains and the skews to 0.417, 0.447 and
0.265 ns.

ECO stage
---------

The first ECO run stopped where the SRAM-input step gave its first buffer
the name the tree step had already used (``dbInst_create`` returned NULL).

The single round then read, on the stage's extraction scaled as sign-off
scales it::

    clock_trim: 54 delay buffers removed from 43 chains
    eco: before repair
    worst slack max -0.146
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_fifo_a.g_bank\[3\].u_ram.u_macro/B_DOUT[26]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: after repair on the extracted wires
    worst slack max -0.059

The rebuffering that the setup repair tries on the extracted wires failed
with RSZ-0075 every time, so the stage repairs setup there mostly by sizing.

The worst path ran from FIFO A3's read port into pixel engine A, and FIFO
A3's read clock came 0.39 ns after its capture registers: the tree step's
SRAM chain had overshot (2.741 ns against a target of 2.585 ns) and the trim
had taken the registers earlier. The trim now also judges the SRAM chains
against the register median less the lead; on the same input that path
reads +0.19 ns and the skews with derates 0.436, 0.422 and 0.299 ns.

With that trim (63 buffers out of 47 chains) the first of two ECO rounds
read::

    eco: before repair
    worst slack max -0.146
    eco: after repair on the extracted wires
    worst slack max 0.246
    worst slack min 0.100

and then stopped in the SRAM-input step on the new global routes, in the
branch that splits the SRAM pins off behind a buffer of their own::

    Error: eco.tcl, 137 invalid bareword "isBlock"

That branch was fixed and exercised on r13's layout (at a 30% target it
split 34 nets off and buffered 84 at their drivers' inputs).
