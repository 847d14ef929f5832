Rosarno-DRX integration notes
=============================

Rosarno-DRX is delivered as one hard block, ``rosarno_drx``, with its GDS, an
abstract LEF, the netlist, SPEF and a Liberty model for each of the slow,
typical and fast corners, and the constraints of the functional (``func``) and
scan shift (``shift``) modes.

Each table that names a run is written by ``make integration-figures
RUN=<run>`` from the final layout of that run and its sign-off, and is
regenerated with every new layout. The clock figures use the sign-off's own
extraction at each corner, which scales the nominal capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. The SPEF and Liberty views of the
hand-off carry the same scaled extraction at each corner (capacitance times
1.12, 1 and 0.88, resistance unchanged).

Placement and pins
------------------

The block is a 1.6:1 rectangle with its long side east to west. The PHY sits at
the die's southwest corner, so every PHY port lies on the western third of the
block's south edge. The display outputs and pixel clocks are on the east edge,
towards the display transmitter. APB, ``clk_ref``, ``rst_n``, ``irq`` and the
test ports are on the north edge. No pin is on the west edge.

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Every pin is a rectangle 0.2 um along the edge and 0.8 um deep at the die
edge, on Metal2 on the south and north edges and on Metal3 on the east edge.
Positions below are pin centres. The floorplan check holds every placed run to the edges and
to the PHY pin order.

PHY edge
~~~~~~~~

The PHY pins lie along the south edge at a pitch of 7.2 um (15 Metal2 tracks),
in the order that the pin placement of the flow sets. The PHY's window of 0.5 ns to 3.3 ns applies at the block's pins (see Port
budgets), so the chip's wires between the PHY and the block must fit in it.

.. include:: integration_figures.rst
   :start-after: .. begin pins south
   :end-before: .. end pins south

East and north edges
~~~~~~~~~~~~~~~~~~~~

The display pins sit in two groups, one for each panel, centred in the south
and the north half of the space between the FIFO macro rows. Each group starts
with its pixel clock.

.. include:: integration_figures.rst
   :start-after: .. begin pins east
   :end-before: .. end pins east

The north pins lie west of the north macro row, from the west edge eastwards.

.. include:: integration_figures.rst
   :start-after: .. begin pins north
   :end-before: .. end pins north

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
crossing inside. In scan shift every clock port runs at 25 MHz. The
constraints allow 3% of each functional period as setup uncertainty (0.25 ns
for ``clk_rx``) and 50 ps for hold, and the jitter of each clock source must
fit within that allowance. What each clock keeps beyond these allowances at
the slow and fast corners is given in the table Worst slack per clock.

.. include:: integration_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Insertion delay
~~~~~~~~~~~~~~~

Each clock port drives its own tree, and the tables give the arrival of the
rising edge at the tree's sinks, measured from the port. The sinks are the
clock pins of every flop and latch and of the SRAMs. Min and max are the
earliest and the latest sink, and the mean is taken over the flops and latches
alone, because it is the reference of the display and APB budgets. The
figures carry no OCV derate, so the chip's timing adds its own. The trees are
the same in both modes, since the clock gates only become transparent in
shift.

.. include:: integration_figures.rst
   :start-after: .. begin insertion func
   :end-before: .. end insertion func

.. include:: integration_figures.rst
   :start-after: .. begin insertion shift
   :end-before: .. end insertion shift

For balancing, the registers that face each interface matter more than the
whole tree. The budgets count from the mean arrival of each clock, so these
registers should lie near it. In run r39 (release 1.6) they do: the panel
registers arrive within 0.07 ns of their clock's mean at the slow corner,
and the sign-off's port-skew check passes with 0.089 ns at most (in run r13 the panel
registers were 0.59 and 0.70 ns late, over the limits of 0.5 and 0.667 ns).

.. include:: integration_figures.rst
   :start-after: .. begin ports
   :end-before: .. end ports

The PHY needs no balancing against the block, since its budgets hold at the
pins and the block absorbs its own insertion. The hold repair puts delay
cells on the PHY inputs where the hold check against the 0.5 ns minimum
needs them. The display
transmitter and the APB master, on the other hand, see budgets that start at
the block's mean register arrival (see Port budgets). Their capture and
launch clocks must therefore arrive about the listed mean later than the
clock at the block's port, which the chip's clock-tree tool does when it is
given the mean as the insertion delay of the block's clock pin.

Port budgets
------------

The functional constraints give every data port a budget on its own clock.
Each input is driven by an ``sg13g2_buf_4`` and every port is loaded with
10 fF. A budget at the pin is counted from the clock edge at the block's clock
port. A budget at the mean arrival is counted from the edge as it reaches the
block's register nearest the mean of that clock (the mean column above).

================== ============= ============ ======== ======== ==============================================
ports              clock         counted from min (ns) max (ns) meaning
================== ============= ============ ======== ======== ==============================================
``phy_rx_data``,   ``clk_rx``    pin          0.5      3.3      the PHY drives each word valid from 0.5 ns to
``phy_rx_valid``                                                3.3 ns after the rising edge
``phy_tx_data``,   ``clk_rx``    pin          0.0      3.3      the block holds each word until the edge and
``phy_tx_valid``                                                has the next one stable 3.3 ns before the
                                                                following edge
``pa_rgb``,        ``clk_pix_a`` mean arrival 0.0      5.051    outputs change after the edge and settle within
``pa_hsync``,                                                   half a pixel period
``pa_vsync``,
``pa_de``
``pb_rgb``,        ``clk_pix_b`` mean arrival 0.0      11.111   as panel A
``pb_hsync``,
``pb_vsync``,
``pb_de``
APB inputs         ``pclk``      mean arrival 0.0      9.0      the master drives each input within 45% of the
                                                                period and holds it until the edge
APB outputs        ``pclk``      mean arrival 0.0      9.0      outputs change after the edge and settle within
                                                                55% of the period
================== ============= ============ ======== ======== ==============================================

The display budgets assume that the transmitter samples each output on the
next rising edge of its pixel clock, with that clock balanced to the block's
mean arrival as described under Insertion delay. The APB budgets assume the
same of the master and of the register that captures ``apb_rdata``, so the
chip's own paths to and from the block get 45% of the PCLK period.

The asynchronous and test ports carry only a bound from or to the pin, without
the clock trees' latency and without a hold check:

=============================== =========== ==========================================
ports                           bound (ns)  reason
=============================== =========== ==========================================
``rst_n``                       8.333       its tree within one CLK_RX cycle
``presetn``                     20.0        one PCLK cycle to the APB reset synchronizer
``phy_lock``                    40.0        one CLK_REF cycle to its synchronizer
``irq``                         10.0        a quarter of a CLK_REF cycle from its register
``scan_in``, ``scan_out``       8.333       one CLK_RX cycle, static in functional use
=============================== =========== ==========================================

Scan shift
~~~~~~~~~~

In shift mode the tester drives the five clock ports in phase from one 25 MHz
shift clock, which rises at 0 ns and falls at 20 ns of each 40 ns cycle. The
scan ports are timed against that clock at the tester timing below, counted
like the other port budgets from the clock's mean arrival at the block's
registers (the CLK_RX registers, about 2.3 ns after the port at the slow
corner and 1.0 ns at the fast one). The windows apply at the block's pins, so
the chip's paths from the tester, the clock's included, must fit in them.

============ ======== ================= ====================================
port         tester   after the rising  constraint against ``clk_rx`` (ns)
                      edge (ns)
============ ======== ================= ====================================
``scan_in``  changes  15 to 25          input delay, min 15.0, max 25.0
``scan_out`` strobed  33 to 37          output delay, min 3.0, max 7.0
============ ======== ================= ====================================

The tester changes ``scan_in`` on the falling edge and strobes ``scan_out``
5 ns before the next rising edge, and the windows leave 5 ns and 2 ns either
side for its edge placement and the chip's wires. The output delays are the
strobe window's distance before the next edge (40 - 37 and 40 - 33 ns).

We keep ``scan_in`` half a cycle away from the rising edge because the clock
reaches the first flop of each chain about 1 ns (fast corner) to 2.6 ns (slow
corner) after the port. A ``scan_in`` that changed with the rising edge would
race that flop, and its hold would fail by up to 1.9 ns at the slow corner.
With the window above, hold has the earliest change (15 ns) less the latest
clock arrival and the flop's hold time, and setup has the next edge (40 ns)
plus the clock arrival less the latest change (25 ns), the port's path and
1.2 ns of uncertainty. Both keep at least 13 ns at either corner, so the scan
inputs need no hold cells. The last flop of a chain drives ``scan_out``
within 4 ns of the edge, well ahead of the strobe, and the next edge changes
it only after the strobe has ended.

Every other data port has no budget in this mode. The tester drives and
strobes it once a shift cycle, and it is bounded by 16 ns from or to its pin,
without a hold check. ``rst_n``, ``presetn`` and ``irq`` are then bounded by
20 ns, and ``phy_lock`` by 40 ns as before.

Resets and clock stops
----------------------

``rst_n`` is asserted asynchronously and must stay low for at least 160 ns
(four CLK_REF cycles) with ``clk_ref`` running, and every other clock must
toggle during that time or after it. ``presetn`` must stay low for at least two
PCLK cycles. The block releases each of its domains itself once the domain's
clock is seen running, so the chip needs no reset sequencing beyond these two.

``clk_rx``, ``clk_pix_a`` and ``clk_pix_b`` may stop at any time, but a clock
must stop and start without a short pulse. The block's reference monitor sees a
stop within a few CLK_REF cycles and holds the domain in reset until the clock
runs again. After a restart the domain leaves reset within 32 of its own
cycles of the first edge, and ``rx`` within 26.2 CLK_RX cycles by the budget of
the specification (Clocks, resets and clock stops, Release budget). While
``rx`` is in reset, ``phy_tx_valid`` is low, and while a pixel domain is in
reset its display outputs are low. From release 1.2 each sync can be set
active low, and the interface specification, section Sync polarity, gives
what each sync level then means in reset and while a stream is disabled.
From release 1.5 the data enable of each panel can be set active low too;
its levels in reset and while the stream is disabled are in section
Data-enable polarity of the interface specification. A
PCLK stop does not reset the APB domain, so the configuration survives
power-manager gating. An APB read of a counter of a domain in reset completes
with ``apb_slverr``. Reads of ``STATUS`` and ``IRQ_STATUS`` never fail.
``clk_ref`` must never stop while ``rst_n`` is high, because it runs the
monitor.

``phy_lock`` is asynchronous, and while it is low the ``rx`` domain is held in
reset. ``test_mode`` and ``scan_en`` are static in functional use and must be
tied or driven low. ``irq`` is a level from the CLK_REF domain and must be
synchronized by its reader. In scan shift ``test_mode`` and ``scan_en`` are
high, every internal reset comes from ``rst_n``, which stays high while the
chains shift, and the clock gates are transparent.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south over
the whole core at a pitch of 75.6 um. The block draws nothing on TopMetal2,
which belongs to the chip. We assume that the chip's TopMetal2 straps run east
to west, 10 um wide, and that they connect to our TopMetal1 straps wherever
they cross a strap of the same net. One VDD and one VSS strap lie in every
180 um, centred at y = 45 um + 180 um k for VDD and 135 um + 180 um k for VSS
from the south edge of the block (k = 0, 1, 2 and so on, while the strap lies
on the block).

.. include:: integration_figures.rst
   :start-after: .. begin straps
   :end-before: .. end straps

Where the chip's straps cross the block, the kit's TopMetal2 spacing rule
(TM2.bR) applies to them and to any TopMetal2 shape of the block. Two lines
that run side by side for more than 50 um, one of them wider than 5 um, must
stand 5 um apart. With the straps above, the closest pair stands 80 um apart.
The kit's DRC deck runs TM2.bR only as a recommended rule, and in the version
we use it does not flag two 6 um lines 4 um apart, because the wide part that
it derives shields the measurement. Our layout checks therefore measure the
rule themselves, on the block's TopMetal2 merged with the straps above.

IR drop
~~~~~~~

The static IR-drop analysis of the sign-off feeds each rail only at the
crossings above, with an ideal supply at every one, and the specification
holds the block's own drop within 3% of the supply. The chip's drop from its
supply to the crossings adds to the block's, so where the chip holds its cells
within the same 3%, the drop of the chip's grid at the crossings over the
block must stay within the rest:

.. include:: integration_figures.rst
   :start-after: .. begin ir
   :end-before: .. end ir

Note that the block's sign-off limit is the whole 3%, so by that limit alone a
later layout could take the chip's share too. The split between chip and block
must therefore be agreed, with the block's share above the measured figure,
and the block's limit then set to that share. A chip whose drop differs much from one crossing to the next, or that
places its straps differently, must repeat the analysis with its own voltages
at the crossings.

Release 1.2
-----------

Release 1.2 is a functional ECO on the layout of release 1.1. It keeps the
pins, their order, the outline and the placement, so the pin tables above
hold for it. Each sync register gains a polarity bit that reads back on bit
31, so ``apb_rdata[31]``, which release 1.1 tied low, now comes from a
register like the other read data bits, and ``ID`` reads ``32'h5244_5802``.
The reset and disabled levels of the syncs under each polarity are given in
the interface specification, section Sync polarity.

Release 1.4
-----------

Release 1.4 adds spare cells to the base layout for changes in metal alone
(the specification, Spare cells). They change no port, pin, timing view or
function: every spare has its inputs tied low by tie cells of its own and
its outputs open, and the spare flops sit in reset with their clock pins
tied low. Their names start with ``spare_``, and the hand-off lists each
one with its master, cluster and place (``views/spares``). The chip's
netlist checks should expect the spare flops as registers without a clock
and the open outputs of the spare gates. A later metal-only change of the
block moves no cell and changes only metal and via layers, so the chip's
base masks stay as they are.

The block holds 61 clusters of spares (31 in the CLK_RX domain, 13 in
CLK_PIXA's, 11 in CLK_PIXB's, 5 in PCLK's and one in CLK_REF's), 1,281
cells in all: 122 scan flip-flops with reset (``sg13g2_sdfrbpq_1``), 122
each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_inv_1``, 61 each
of ``sg13g2_buf_4``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``,
``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_tiehi`` and ``sg13g2_tielo``, and 305 tie-low cells that hold
their inputs (run r28's spare report). The chip's static timing should
expect the 122 spare flops' clock pins as unclocked register pins: OpenSTA's
``check_setup`` lists them, and the block's own read-back of its SDC views
takes exactly those pins, on flops named ``spare_*_dff_*`` whose clock net a
tie-low cell drives. The spares draw leakage only, which the block's power
figures include.

Release 1.5
-----------

Release 1.5 is a metal-only change on the final layout of release 1.4: the
same cells in the same places, fill included, with only metal and via
layers changed, so the chip's base masks stay as they are. It keeps the
pins, their order and the outline. ``CTRL`` bits 2 and 3 select an
active-low ``pa_de`` and ``pb_de``, and ``ID`` reads ``32'h5244_5803``. The
data-enable level in reset, while a stream is disabled before its first
enable and after a run, is given in the interface specification, section
Data-enable polarity. Note that a panel with an active-low data enable sees
it asserted while its pixel domain is in reset and until the stream is
first enabled.

The change uses 16 spare cells, four of them flops, which now have clocks
and sit on scan chains. The chip's static timing therefore sees four fewer
unclocked spare clock pins (118 of 122), and the scan chains 5, 6 and 7
grow by one, one and two flops against release 1.4. The hand-off lists the
spares in use in ``views/spares``.

Release 1.6
-----------

Release 1.6 is a new layout of the block from its sources, with the
function of release 1.5 and four mends of the receiver (the specification,
Release 1.6). Its cells, their places and every mask layer change, so the
chip takes all of the block's masks anew. The pins, their order and the
outline are those of the earlier releases, which the same floorplan and pin
scripts place. ``ID`` still reads ``32'h5244_5803``. Reads of ``STATUS`` and
``IRQ_STATUS`` now take two wait states, and reads of ``SNAPSHOT`` and the
counters three (the interface specification, APB). The spare cells are
placed anew, by the rule of release 1.4 with a reach of 210 um: 66 clusters
(30 in the CLK_RX domain, 16 in CLK_PIXA's, 12 in CLK_PIXB's, 7 in PCLK's,
one in CLK_REF's and four for cells of no domain), 1,386 cells in all with
132 spare flops, none of them in use, so the chip's static timing sees 132
unclocked spare clock pins (run r39). Each cluster sits on legal sites of
five neighbouring rows and is held in place from global placement on; in
run r39 no cell lies more than 18.1 um from its cluster's median. The scan
ports have the tester timing of section Scan shift. The clock trees of the block are built anew as well:
its insertion and skew figures under Clocks are release 1.6's.

Known limitations
-----------------

- The tables in these notes come from run r39, release 1.6's signed-off
  layout, whose hand-off views are listed in
  ``runs/r39_handoff_manifest.tsv``. Release 1.5's hand-off views are listed in
  ``runs/r34_de_handoff_manifest.tsv``, release 1.4's in
  ``runs/r30_sync_handoff_manifest.tsv`` and release 1.2's in
  ``runs/r21_sync_handoff_manifest.tsv``.
- The SPEF of a corner belongs to the physical netlist,
  ``rosarno_drx_physical.v``, since it holds the antenna diodes' pins. Read
  against the netlist without physical cells it leaves some drivers partly
  annotated.
- The Liberty models list VDD and VSS as plain input pins, without
  ``pg_pin`` groups, as OpenSTA's model writer gives them.
- The kit's DRC deck does not flag every TM2.bR violation between the chip's
  straps and the block. Power gives the case and the check that we run in
  its place.
