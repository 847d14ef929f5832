Rosarno-DRX interface specification
===================================

This document gives what is seen at the block's ports and registers. The link
format, the stream rules and the clocking are in the specification.

Ports
-----

=================== ===== ====== ======== ===============================================
port                dir   width  domain   function
=================== ===== ====== ======== ===============================================
``clk_rx``          in    1      rx       recovered clock, 120 MHz, held low in retraining
``phy_rx_data``     in    32     rx       downlink word
``phy_rx_valid``    in    1      rx       high on every burst word
``phy_lock``        in    1      async    PHY locked; low during retraining
``phy_tx_data``     out   16     rx       uplink word
``phy_tx_valid``    out   1      rx       high on the 42 words of the uplink window
``clk_pix_a``       in    1      pixa     panel A pixel clock, 99 MHz
``pa_rgb``          out   24     pixa     R in 23:16, G in 15:8, B in 7:0
``pa_hsync``        out   1      pixa     horizontal sync, active high by default
``pa_vsync``        out   1      pixa     vertical sync, active high by default
``pa_de``           out   1      pixa     data enable
``clk_pix_b``       in    1      pixb     panel B pixel clock, 45 MHz
``pb_rgb``          out   24     pixb     as ``pa_rgb``
``pb_hsync``        out   1      pixb     as ``pa_hsync``
``pb_vsync``        out   1      pixb     as ``pa_vsync``
``pb_de``           out   1      pixb     as ``pa_de``
``pclk``            in    1      apb      APB clock, 50 MHz, may stop
``presetn``         in    1      apb      APB reset, active low, asynchronous assert
``apb_addr``        in    12     apb      byte address, bits 1:0 ignored
``apb_sel``         in    1      apb      select
``apb_enable``      in    1      apb      access phase
``apb_write``       in    1      apb      write
``apb_wdata``       in    32     apb      write data
``apb_rdata``       out   32     apb      read data
``apb_ready``       out   1      apb      transfer done
``apb_slverr``      out   1      apb      error response
``clk_ref``         in    1      ref      reference clock, 25 MHz, free-running
``rst_n``           in    1      async    block reset, active low
``irq``             out   1      ref      interrupt, level, active high
``test_mode``       in    1      static   test mode, 0 in functional use
``scan_en``         in    1      static   scan shift enable, 0 in functional use
``scan_in``         in    8      test     scan chain inputs
``scan_out``        out   8      test     scan chain outputs
=================== ===== ====== ======== ===============================================

Every output is driven from a register of its domain. ``irq`` comes from the
``ref`` domain so that it works while PCLK is stopped, and it is asynchronous to
any reader.

PHY
~~~

The downlink word is sampled on the rising edge of ``clk_rx``. ``phy_rx_data``
and ``phy_rx_valid`` are valid from 0.5 ns to 3.3 ns after the edge at the
port. ``phy_tx_data`` and ``phy_tx_valid`` change after the rising edge and are
stable 3.3 ns before the next one. The uplink header is on ``phy_tx_data`` in
superframe cycle 1,990. While ``rx`` is in reset, ``phy_tx_valid`` is low and
the downlink is ignored.

Display
~~~~~~~

The display outputs change on the rising edge of their pixel clock. While a
stream is not running, or a container is missing, ``pa_rgb`` or ``pb_rgb`` is
zero and the syncs keep their timing. While the pixel domain is in reset, all
its outputs are low.

Sync polarity
~~~~~~~~~~~~~

From release 1.2 each sync of each panel can be made active low. Bit 31 of
``A_HSYNC`` selects an active-low ``pa_hsync`` and bit 31 of ``A_VSYNC`` an
active-low ``pa_vsync``. ``B_HSYNC`` and ``B_VSYNC`` do the same for panel B.
The bits reset to 0, which gives the active-high syncs of release 1.1. Data
enable is active high on both panels up to release 1.4 (section Data-enable
polarity below).

A pixel engine takes the two bits with the rest of its timing copy when its
synchronized enable rises, and applies them in the output register of each
sync, so every display output still comes from a register of its pixel
domain. A polarity written while the stream is enabled reads back at once but
has no effect on the panel until the stream is disabled and enabled again.

A disabled engine drives its syncs and RGB low, as a pixel domain in reset
does. Note that low is the asserted level of an active-low sync. A panel
with active-low syncs therefore sees both of them asserted for as long as
its stream is disabled or its domain is in reset. Data enable is low there
too, except after a run with an active-low data enable (section
Data-enable polarity).

The engine starts on the second pixel clock edge after its synchronized
enable rises, because the first edge loads the enable register and the
timing copy. On its first edge of run the syncs go to their inactive levels,
and they stay there for four cycles while position (0, 0) passes through the
pipeline. Pixel (0, 0) reaches the ports on the fifth edge of run, and from
then on each sync is asserted within its interval of the timing (Rosarno-DRX
specification, Pixel engines). When the synchronized enable falls, the
outputs go low on the second edge after it (data enable to its inactive
level).

=============================== ============== ==============================
situation                       active high    active low
=============================== ============== ==============================
pixel domain in reset           low            low (asserted)
stream disabled                 low            low (asserted)
first four cycles of run        low            high
from pixel (0, 0) on            high within    low within the sync interval,
                                the sync       high outside it
                                interval, low
                                outside it
=============================== ============== ==============================

For example, panel A at the default timing with bit 31 of ``A_HSYNC`` set
drives ``pa_hsync`` low in x = 2,008 to 2,051 of every line and high
elsewhere, from the first frame after the enable.

Data-enable polarity
~~~~~~~~~~~~~~~~~~~~

From release 1.5 the data enable of each panel can be made active low, for
panels that take an active-low DE. Bit 2 of ``CTRL`` selects an active-low
``pa_de`` and bit 3 an active-low ``pb_de``. The bits reset to 0, which
gives the active-high data enable of earlier releases, and they read back
at once.

The engine copies its bit when its synchronized enable rises, together with
the timing and the sync polarity bits, so a bit written while the stream
runs has no effect on the panel until the stream is disabled and enabled
again. Because the bits share ``CTRL`` with the enables, software usually
writes the polarity in the same write that enables the stream.

Unlike the syncs, data enable sits at its inactive level whenever no pixel
is shown: in blanking, in the first four cycles of run, and while the
stream is disabled. A disabled engine holds the polarity it took at its last
enable, so with bit 2 set ``pa_de`` stays high after the stream is
disabled. Until the first enable after a reset the engine holds 0, so
``pa_de`` is low.

=============================== ============== ==============================
situation                       active high    active low
=============================== ============== ==============================
pixel domain in reset           low            low (asserted)
disabled, before the first      low            low (asserted), since the
enable after reset                             engine has not yet taken the
                                               bit
first four cycles of run        low            high
blanking                        low            high
visible pixel                   high           low
disabled after a run            low            high
=============================== ============== ==============================

A panel with an active-low data enable therefore sees it asserted while the
pixel domain is in reset and until its stream is first enabled. The
syncs behave as in section Sync polarity under either data-enable polarity.

APB
~~~

The APB port follows AMBA APB with ``apb_ready``. The response of every
transfer is registered, so ``apb_ready`` is high only in access cycles
(``apb_sel`` and ``apb_enable`` high). Writes and reads of the registers that
the ``apb`` domain holds itself complete in their first access cycle. A read of
``STATUS``, ``IRQ_STATUS``, ``SNAPSHOT`` or a counter takes the wait states
given in column ``waits`` of the register table, because its value reaches the
``apb`` domain through synchronizers. While the ``apb`` domain is in reset,
``apb_ready`` is low, so no transfer completes. A transfer whose setup phase
fell while the domain was still in reset gets one wait state more than its
register's number. Reads of unused addresses return zero without error, and
writes to them are ignored. Writes to read-only registers are ignored and
complete without error.

Reads after a PCLK stop
~~~~~~~~~~~~~~~~~~~~~~~

PCLK may stop at any time, and the APB master stops with it. The
synchronizers in the ``apb`` domain are clocked by PCLK alone, so after a
restart they hold what they saw before the stop until PCLK has clocked them
twice. The wait states cover these edges. A read of ``STATUS`` or
``IRQ_STATUS`` returns the bits as sampled at the edge that ends its setup
phase. A read of ``SNAPSHOT`` or a counter returns the snapshots that had
arrived by that edge, and a counter read completes with ``apb_slverr`` if its
domain was in reset at that edge.

A read whose setup phase ends on the first PCLK edge after a restart, or
later, therefore returns the state after the restart. For example, with
``IRQ_MASK`` at ``32'h8`` a PCLK stop sets bit 3 of ``IRQ_STATUS`` and
raises ``irq``, and a read of ``IRQ_STATUS`` whose setup phase ends on the
first edge after the restart returns ``32'h8``. If PCLK stops after the edge
that ends the setup phase, between setup and access or in a wait state, the
read completes after the restart with the state from before the stop.
Software that needs the state after a stop reads the register again.

Registers
---------

All registers are 32 bits. Unlisted bits read as zero.

======= ================= ====== ===== ==================================================
offset  name              access waits function
======= ================= ====== ===== ==================================================
0x000   ``ID``            RO     0     ``32'h5244_5803`` (``32'h5244_5802`` in
                                       releases 1.2 to 1.4, ``32'h5244_5801`` in
                                       release 1.1)
0x004   ``CTRL``          RW     0     bit 0: stream A enable; bit 1: stream B
                                       enable; bit 2: ``pa_de`` active low and
                                       bit 3: ``pb_de`` active low (from release
                                       1.5). Reset value 0
0x008   ``STATUS``        RO     2     live status from the ``ref`` domain, below
0x00C   ``IRQ_STATUS``    RW1C   2     pending interrupt events, below
0x010   ``IRQ_MASK``      RW     0     enables for ``IRQ_STATUS`` bits. Reset value 0
0x014   ``SNAPSHOT``      RW     3     write: any value requests a counter snapshot from
                                       every domain; read: bits 0 to 2, the snapshot of
                                       rx, pixa and pixb has arrived since the request
0x020   ``A_HTIMING``     RW     0     11:0 h_active, 27:16 h_total
0x024   ``A_HSYNC``       RW     0     11:0 h_sync_start, 27:16 h_sync_end, 31
                                       ``pa_hsync`` active low (from release 1.2)
0x028   ``A_VTIMING``     RW     0     11:0 v_active, 27:16 v_total
0x02C   ``A_VSYNC``       RW     0     11:0 v_sync_start, 27:16 v_sync_end, 31
                                       ``pa_vsync`` active low (from release 1.2)
0x030   ``B_HTIMING``     RW     0     as ``A_HTIMING``, for stream B
0x034   ``B_HSYNC``       RW     0     as ``A_HSYNC``, bit 31 for ``pb_hsync``
0x038   ``B_VTIMING``     RW     0     as ``A_VTIMING``
0x03C   ``B_VSYNC``       RW     0     as ``A_VSYNC``, bit 31 for ``pb_vsync``
0x040   ``RX_CORRECTED``  RO     3     15:0 corrected symbols, parity symbols
                                       included (rx snapshot)
0x044   ``RX_UNCORR``     RO     3     15:0 uncorrectable codewords (rx snapshot)
0x048   ``RX_CRC_ERR``    RO     3     15:0 containers with a bad CRC-32 (rx snapshot)
0x04C   ``RX_RETRY_A``    RO     3     15:0 stream A request words sent (rx snapshot)
0x050   ``RX_RETRY_B``    RO     3     15:0 stream B request words sent (rx snapshot)
0x054   ``RX_MARKER``     RO     3     15:0 markers missed while locked (rx snapshot)
0x058   ``PA_BLACK``      RO     3     15:0 stream A containers whose first read the
                                       engine issues without the received flag, once
                                       it has loaded a start, also one that a disable
                                       then cuts short or keeps from the port (pixa
                                       snapshot)
0x05C   ``PA_FRAMES``     RO     3     15:0 every frame start of the running stream A
                                       engine, whether or not it has loaded a start
                                       (pixa snapshot)
0x060   ``PB_BLACK``      RO     3     15:0 as ``PA_BLACK``, for stream B (pixb
                                       snapshot)
0x064   ``PB_FRAMES``     RO     3     15:0 as ``PA_FRAMES``, for stream B (pixb
                                       snapshot)
======= ================= ====== ===== ==================================================

The timing registers reset to the default timing of the specification, with
active-high syncs. A pixel engine takes its copy when its enable rises, so
software writes a stream's timing only while the stream is disabled.

Counters are 16 bits and wrap. They count in their source domain and reset
with it.

``STATUS`` bits: 0 rx in reset, 1 pixa in reset, 2 pixb in reset, 3 CLK_RX
running, 4 CLK_PIXA running, 5 CLK_PIXB running, 6 PCLK running, 7
``phy_lock`` (synchronized).

``IRQ_STATUS`` bits, each set by an event in the ``ref`` domain: 0 rx entered
reset, 1 pixa entered reset, 2 pixb entered reset, 3 PCLK stopped. ``irq`` is
high while any bit of ``IRQ_STATUS`` and ``IRQ_MASK`` is set in both.
``IRQ_STATUS`` lives in the ``ref`` domain, so ``rst_n`` clears it and
``presetn`` does not.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
APB read of a counter whose domain is in    completes after its three wait states with
reset                                       ``apb_slverr`` high and ``apb_rdata`` zero
APB read of a counter before any snapshot   returns zero without error
APB read of ``STATUS``, ``IRQ_STATUS``,     shows the state at the edge that ends its setup
``SNAPSHOT`` or a counter and a PCLK stop   phase (section Reads after a PCLK stop)
snapshot request while one is in flight     the domains answer each request in order; the
                                            ready bits clear on the new request and are
                                            set only by the answer to the latest request
``IRQ_STATUS`` write-one-to-clear and a     the new event wins: the bit stays set
new event of the same bit in one cycle
read of ``IRQ_STATUS`` right after a        the bit may still read set for up to six
write-one-to-clear                          CLK_REF and two PCLK cycles
APB write to ``CTRL`` and the engine's      the engine acts on the enable it sees after
copy of the enable                          synchronization; the order is free
tracker slot hit by an arrival, a request   each slot has its own logic; on one slot the base
and a base advance in one cycle             passing wins over an arrival, and an arrival over
                                            a request
two containers for one slot in one burst    the first accepted is kept; the second is refused
                                            because the slot is received or still waits for
                                            the first one's CRC-32 check
retransmission of a slot whose CRC failed   accepted and overwrites the slot
access in the first cycle after a domain    accepted: each port serves from the first edge
leaves reset                                after its domain's reset is released
=========================================== ==================================================
