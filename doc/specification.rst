Rosarno-DRX specification
=========================

Rosarno-DRX is the ASA Motion Link display receiver of the vehicle display
bridge. It takes the downlink from the PHY at the die's southwest corner as
32-bit words on the recovered clock CLK_RX, finds superframes, descrambles and
corrects each Reed-Solomon codeword, checks and files each video container into
its stream FIFO by sequence position, and answers every superframe with an
uplink window of retry requests and status. Two pixel engines read the FIFOs
and drive 24-bit RGB with syncs to panel A (1920x720 at 60 frames/s on
CLK_PIXA, 99 MHz) and panel B (1280x480 at 60 frames/s on CLK_PIXB, 45 MHz).
Registers sit on APB (PCLK, 50 MHz), and a free-running CLK_REF (25 MHz) runs
the link monitor and releases each domain's reset.

The block is one flat level, ``rosarno_drx``, in IHP SG13G2 with seven
two-port SRAMs. We keep it flat because about 30,000 cells and seven macros fit
one run, and a partition would add abstracts and an IR-drop budget split
without shortening the critical clock path. Flat timing across a hierarchy
therefore does not apply.

Ports and registers are specified in the interface specification, and the
chip-side expectations in the integration notes.

Link format
-----------

Superframe
~~~~~~~~~~

The link runs in superframes of 2,048 CLK_RX cycles (17.07 us). We number the
cycles of a superframe by the word on ``phy_rx_data`` at the port: cycle 0
carries the first word of the sync marker (with a byte rotation, the port
word that holds the marker's first byte).

=========== ===================== =========================================
cycles      content               direction
=========== ===================== =========================================
0 to 1      sync marker (64 bit)  downlink, not scrambled
2 to 1861   31 codewords of 60    downlink
1862-1989   guard, 128 cycles     none
1990-2031   uplink window, 42     uplink, 16-bit words on ``phy_tx_data``
2032-2047   guard, 16 cycles      none
=========== ===================== =========================================

``phy_rx_valid`` is high on each of the 1,862 burst words. Bytes travel most
significant first: bits 31:24 of a word are the first byte on the line. The PHY
does not know byte boundaries, so the receiver's words may be the line's bytes
rotated by one to three byte positions. The aligner finds the marker at any of
the four rotations and realigns every later word.

The sync marker is ``64'h1ACF_FC1D_E4A7_C58B`` (first word ``32'h1ACFFC1D``).
While unlocked, the first marker found (at the lowest rotation, if several
match) becomes the candidate and restarts the superframe timing. The aligner
locks when the next superframe has the marker at the same cycle and rotation,
and otherwise drops the candidate. A marker found elsewhere while a candidate
waits replaces it. While locked, other markers are ignored, and
the timing free-runs from the last marker seen. Each miss at the expected place
is counted, and the fourth miss in a row unlocks the aligner. Codewords are
passed to the decoder only while locked, from the burst whose marker completes
the lock. ``phy_rx_valid`` gates only the marker search: every word that holds
marker bytes must be valid.

Codewords
~~~~~~~~~

Each codeword is RS(240,232) over GF(2^8), shortened from RS(255,247), so it
corrects four symbol errors. The field polynomial is
x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``), alpha is ``0x02``, and the generator is
g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^7). The code is systematic. A
codeword is 60 words: data words 0 to 57 (232 symbols) and parity words 58 and
59 (8 symbols). Symbol order follows byte order, so bits 31:24 of data word 0
are the coefficient of x^239 and bits 7:0 of word 59 the coefficient of x^0.

A word is uncorrectable when the Berlekamp-Massey register length L is above 4,
when the degree of the error locator differs from L, or when the number of
locator roots among the 240 symbol positions differs from that degree. An
uncorrectable codeword leaves the decoder as it was received. It counts in S7
and RX_UNCORR, never in S6 or RX_CORRECTED.

Scrambler
~~~~~~~~~

Data words are scrambled after encoding. Parity words and the marker are not,
so the receiver descrambles the data words before the decoder and the decoder
sees a plain codeword. The scrambler is a Fibonacci LFSR with 31 bits of state
s[30:0], polynomial x^31 + x^28 + 1, loaded with ``31'h7FFF_FFFF`` at the
marker. It advances 32 steps for each data word and stands still on parity
words. For step k = 0 to 31 of a word, b = s[30] xor s[27], s becomes
{s[29:0], b}, and b is XORed into bit 31-k of the word.

Data area and codeword pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data word 0 of every codeword is a pointer word. Data words 1 to 57 of the 31
codewords form the burst's data area of 1,767 words, in order. The data area
holds the two-word superframe header, then containers back to back, then idle
fill words (``32'h0000_0000``) to its end. Containers never cross a burst end
and may cross codeword boundaries.

The pointer word of a codeword gives the position of the first container
header that starts in its words 1 to 57. In codeword 0 the superframe header
always takes words 1 and 2, so its pointer is normally 2. The parser always
goes on at this pointer after the header, so idle words may lie between the
header and the first container. After an uncorrectable codeword the
parser cannot tell where the next header starts, because a header says its own
length, so it resumes at the pointer of the next good codeword. One bad
codeword then costs only the containers that touch it.

========= ===========================================================
bits      pointer word field
========= ===========================================================
31:24     tag ``8'hB7``
23:14     zero
13:8      offset of the first header in words 1 to 57, 0 to 56;
          63 when no header starts in this codeword
7:0       CRC-8 of bits 31:8
========= ===========================================================

The CRC-8 of the pointer and the container header uses the polynomial
x^8 + x^2 + x + 1 (``0x07``), initial value ``8'hFF``, no reflection and no final
XOR, over the 24 bits 31:8 taken most significant first. The non-zero initial
value matters: with a zero start, an idle word or a black payload word would
pass as a valid header.

Superframe header
~~~~~~~~~~~~~~~~~

The first two data-area words are the superframe header. It tells the
receiver which new containers this burst carries, so that a loss shows at the
end of the same burst.

====== ======= ================================================
word   bits    field
====== ======= ================================================
0      31:16   superframe count
0      15:8    number of new stream A containers, n_a
0      7:0     number of new stream B containers, n_b
1      31:16   first new stream A sequence number, f_a
1      15:0    first new stream B sequence number, f_b
====== ======= ================================================

New containers of a stream are f to f + n - 1 (modulo 2^16). Retransmitted
containers are not counted in the header. When codeword 0 is uncorrectable,
the header is lost and the burst updates no expected range. Otherwise the
header is taken when the burst is known to be real: its marker was found at
its place, or at least one of its containers has passed its CRC-32 in a good
codeword by the time the parser reports the burst done. A burst whose marker
was missed is decoded and its containers are filed as usual either way.
Noise in place of a burst decodes as a good codeword 0 about once in 32
superframes, and its header would point h at containers that were never
sent; noise practically never passes a container's CRC-8 and CRC-32, so its
header is not taken. A real burst whose marker alone was hit keeps its header,
and its losses are requested in its own window. The parser gives the header to
the trackers at the end of the burst's last codeword, at least two cycles
before it reports the burst done.

Containers
~~~~~~~~~~

A container is one header word, P payload words and one CRC-32 word. For
stream A, P = 32 (34 words in all), and for stream B, P = 16 (18 words).

========= =========================================
bits      container header field
========= =========================================
31:28     tag ``4'hA``
27        stream (0 = A, 1 = B)
26        frame start: first container of a frame
25:24     zero
23:8      sequence number s
7:0       CRC-8 of bits 31:8
========= =========================================

The CRC-32 word holds the IEEE 802.3 CRC over the header and payload words,
computed most significant bit first without reflection: polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``.

Pixels are RGB888, packed as a byte stream R, G, B, R, G, B and so on, four
pixels to three words, most significant byte first. Every display line is a
whole number of containers and starts a new byte stream, so a line of stream A
(1,920 pixels, 1,440 words) is 45 containers and a line of stream B (1,280
pixels, 960 words) is 60. A stream A frame is 32,400 containers and a stream B
frame 28,800. Sequence numbers count on across frames modulo 2^16, and the
first container of each frame has the frame-start flag.

Window size and link budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retry window W is the number of containers of one stream that the receiver
can hold, so each FIFO is W slots of P words and slot = s mod W. The FIFOs are
2,048 words (A) and 1,024 words (B), so P = 2048 / W and 1024 / W.

When both displays are in their active lines, stream A needs
2048 x (99 / 120) x (1920 / 2200) x 3 / 4 = 1,105.9 payload words a superframe
and stream B 2048 x (45 / 120) x (1280 / 1500) x 3 / 4 = 491.5. With W = 64
that is 34.56 A containers (1,175 words) and 30.72 B containers (553 words),
1,728 words in all. The data area less the header holds 1,765 words, which
leaves 37 words a superframe at peak load, and 106 on average over a frame
because of the vertical blanking. With W = 128 (containers of 18 and 10 words)
the streams would need 1,859 words at peak, and with W = 256 about 2,120, so
the link carries only W = 64. W is a parameter of the RTL and is set to 64.

The transmitter sends requested retransmissions ahead of new containers. One
uncorrectable codeword touches at most 122 container words (for example one A
container, three B containers and a second A container, up to five in all).
At peak load its retries land within 2,180 cycles of the originals, and the
new containers that they displace are carried over the next three bursts.

Sending rule and leads
~~~~~~~~~~~~~~~~~~~~~~

A container s can be written only once the display has finished reading
s - W, because its slot is still being shown until then. The transmitter does
not wait for a reported base: it extrapolates the base r through the next burst
from the position reported in the uplink status and the display timing, and it
sends each new container just after its slot is predicted to free, less a guard
of one line blank (six containers for A, nine for B). A container that arrives
early is refused by the window check and requested like a lost one, so a wrong
prediction costs a retry and never an overwrite. A retry lands within 2,160
cycles of the original (2,180 after an uncorrectable codeword), so a new
container must arrive at least 2,180 cycles before the display has finished
the container ahead of it. With that lead every container lost once is
repaired before its display deadline. A container lost twice is shown black.

A container sent the moment its slot frees has the display time of
W - guard - 1 containers as lead. For stream A that is 57 containers, which
always include one line blank, so at least 3,287 cycles. For stream B it is
54 containers, which can lie within one line, so at least 3,072 cycles. A
container can go out later than its slot frees, because new containers are
sent only in data-area words (188 cycles of every superframe carry none),
after the retries of the burst and after the container already under way.
The transmitter must pace so that every new container keeps the 2,180 cycles.
A transmitter that sends a container only when its slot has freed, and ends
the burst when nothing more is free, makes a container that frees just after
that wait a whole superframe, and the lead falls to about 1,450 cycles. The
testbench's transmitter paces by filling such gaps with copies of containers
that the receiver already holds, which it refuses as received, and it times
the slots from the frame start that loads S. A transmitter may also leave the
rest of a codeword idle and go on at the next codeword's pointer.

Uplink window
~~~~~~~~~~~~~

The uplink window is 42 sixteen-bit words on ``phy_tx_data`` with
``phy_tx_valid`` high, at superframe cycles 1,990 to 2,031. It is sent only
while the aligner is locked. After the ``rx`` domain leaves reset the uplink
stays silent until the aligner locks, so the first window is that of the
superframe of the second marker after the release. A marker counts when its
first word is taken in the first cycle after the release or later.

============== ==================================================
word           content
============== ==================================================
0              header ``16'hA5C3``
1 to k         retry requests, k from 0 to 33
k+1 to k+8     eight status words
rest           fill ``16'h0000``
============== ==================================================

A request word is {2'b01, stream, s[12:0]}. A status word is {2'b10, 14-bit
field}, in this order:

===== ==================================================================
word  field
===== ==================================================================
S0    {state_a[1:0], base_a[11:0]}
S1    {2'b00, line_a[11:0]}
S2    {2'b00, pixel_a[11:0]}
S3    {state_b[1:0], base_b[11:0]}
S4    {2'b00, line_b[11:0]}
S5    {2'b00, pixel_b[11:0]}
S6    corrected symbols in the last burst, parity symbols included,
      saturating at 16,383
S7    uncorrectable codewords in the last burst
===== ==================================================================

The stream state is 0 (down), 1 (waiting for a frame-start container) or 2
(running). The base is the low 12 bits of r. The line and pixel are the
display's position counters (y and x, below), taken in the pixel domain two
to three pixel cycles after superframe cycle 1,901, through a synchronizer. While a stream is reported as waiting, the transmitter sends again from
the same frame-start container in every burst, until the stream is reported as
running, so that losing the first frame-start container only delays the start
by one superframe.

Turnaround
~~~~~~~~~~

The last burst word is at the port in cycle 1,861 and the first request word in
cycle 1,991, so the turnaround is 130 cycles against the specification's limit
of 160. Every loss seen in burst k must be requested in window k. The budget
from the last word at the port to the first request word at the port is:

============================================= ==========
stage                                         cycles
============================================= ==========
PHY input register, aligner, descrambler      4
RS decoder, word in to the same word out      84
parser, last data word to burst done          at most 8
burst-end update of the expected range        2
scheduler pick and output registers           3
margin                                        29
total                                         130
============================================= ==========

The decoder needs the whole codeword for its syndromes (60 cycles), runs the
eight key-equation iterations in eight cycles, and decides whether the
codeword is correctable before word 0 leaves. A second Chien search tests 20
positions a cycle for that, because the four-symbol Chien and Forney stage that
corrects the words on their way out only finishes after the last one.

Deeper pipelining cannot hide this budget, because the guard between burst and
window is fixed by the link.

Receiver units
--------------

Parser
~~~~~~

The parser follows the data area container by container. It asks the stream's
tracker whether to accept a container when its header arrives, and writes the
payload words into the FIFO as they come, three cycles after they leave the
decoder. The decoder reports a bad codeword only with its last data word, so
the parser holds each container's mark until the codeword that holds its CRC
word has ended, and drops the mark when any codeword that the container touches
was bad. A slot can therefore be written and left unmarked, which is harmless
because an unmarked slot counts as missing and its retransmission overwrites
it. A mark leaves at most seven cycles after the later of the CRC word and the
end of its codeword, and the burst-done pulse at most eight cycles after the
burst's last data word.

A header word whose tag or CRC-8 fails, or whose container would cross the end
of the burst, ends parsing. The parser then resumes at the pointer of the next
good codeword. While it is in step, it does not read the pointers. The CRC
error counter counts every delineated container whose CRC-32 fails, refused
ones included, and not those dropped for a bad codeword.

Sequence trackers
~~~~~~~~~~~~~~~~~

Each stream has a tracker with a state (down, waiting or running), a window
base r (16 bits), a next-expected sequence number h (16 bits) and, per slot, a
received flag and a two-bit request count.

The stream is down while its pixel domain is in reset or its pixel engine is
disabled, as the engine reports. Down clears the tracker and the parser files
nothing for it. The engine reports active from the edge that loads its enable
register, and the tracker goes to waiting three CLK_RX cycles after that
report reaches it. In waiting the parser accepts only a container with the frame-start flag. The
first one accepted, S, starts the stream: r = S, h = S + 1, the state becomes
running, and the tracker passes S mod W to the pixel engine. A frame-start
container whose header lies in a codeword that turns out uncorrectable still
starts the stream. Its mark is dropped and S is requested like any lost
container.

The parser accepts a container of a running stream only when its header check
passes, s lies in [r + L, r + W) and its slot is not already received. L is 0
until the pixel engine reports that it has loaded S, and 2 from then on. The
lower bound of 2 keeps a write away from the slot being read, allowing for the
synchronizer delay on r and the 34-cycle write. Before the engine has loaded
S it reads nothing, so S and S + 1 must be accepted, and with L = 2 from the
start they would be refused forever.

A container is also refused while an earlier accepted container of the same
slot waits for its CRC-32 check, that is until its mark or for P + 32 cycles.
Without this, a second copy whose header is checked in the cycle of the first
copy's mark would overwrite a slot that is then marked received.

The sequence number travels with the container to the CRC stage, and the slot
is marked received only if the CRC-32 passes and s is still at or above r. A
container whose CRC fails stays missing, and its retransmission overwrites the
slot.

h is raised to f + n of the burst's superframe header when the parser reports
the burst done, if the stream is running then and the header is taken (see
Superframe header), and it is raised to r whenever r
passes it. A burst's f + n that lies behind r is ignored. Without the second
rule, two lost superframe headers in a row let r pass h, h - r wraps, and every
slot of the window counts as missing, so the receiver would request containers
that were never sent. The header is kept through the burst whatever the
stream's state, so a stream that goes down and is started again by a
frame-start container later in the same burst still takes h from it. A slot s
in the window is missing when s < h (modulo 2^16, as s - r < h - r) and it is
not received. A missing slot with s - r of at least L and a request count under
2 is pending, and the scheduler requests pending slots. Each request raises the
count. The bound is L, the same as for acceptance, because a frame-start
container that starts the stream and then fails its CRC-32 must still be
requested before the engine has loaded it.

r follows the display. The pixel engine returns a Gray-coded 8-bit count of the
containers that it has finished since it loaded S, and it never loads or resets
that count except in its own reset. The tracker stores the synchronized count
c0 when it accepts S and keeps r = S + (count - c0). When r passes a slot, the
slot's flag and request count are cleared for s + W.

Each slot has its own set and clear logic, so an arrival, a request and the
base passing can all happen in one cycle on different slots. On one slot the
base passing wins over an arrival, and an arrival over a request.

Uplink scheduler
~~~~~~~~~~~~~~~~

The scheduler fills words 1 to 33 of the window with requests for pending
slots, oldest first (smallest s - r), alternating between the streams when
both have pending slots. It reads the trackers' pending flags one cycle late,
so it skips the slots that it picked in its previous two cycles, and it also
masks every slot that it has requested in the current window. Without the
mask, a slot with one request left pending would be picked again once the
other stream had taken two cycles. No request word repeats within a window.
The request phase ends at the first cycle with no candidate, so a slot that
becomes pending later waits for the next window. The status words S0 and S3
carry the state and base as they are when the word is sent, while the
positions are those sampled at cycle 1,900. The per-burst counts S6 and S7
cover the codewords since the last marker found at its place.

Pixel engines
~~~~~~~~~~~~~

Each engine counts x from 0 to h_total - 1 and y from 0 to v_total - 1. Data
enable is high for x < h_active and y < v_active, hsync for x in
[h_sync_start, h_sync_end) and vsync for y in [v_sync_start, v_sync_end) (both
active high). Frame start is the first cycle of vsync. An engine takes its copy
of the timing registers when its enable, synchronized from the APB domain,
rises. Software changes a stream's timing only while it is disabled.

At each frame start an engine that has a new S from the tracker loads its
read pointer with S mod W and reports loaded. From the top of the next frame
it reads the FIFO slot by slot, P words a container, and unpacks three words into
four pixels. As it begins a container it samples that slot's received flag,
synchronized from the rx domain. A container that never arrived is shown black
(its words read as zero). The engine shows black while its stream is not
running or before it has loaded S, and keeps its sync timing in every case.
When the stream stops running, black starts within a few pixel cycles, also
inside a container.

Stream start aligns the picture after any one-sided reset. A stream A frame is
32,400 containers, which is 16 mod 64, so without the load the display could
start up to 48 containers off.

The engine's pipeline is four cycles from its counters to the ports, and the
position that it reports is that of its counters, four pixels ahead of the
ports. Reads are issued in three of every four pixel cycles, so a pixel leaves
every cycle. A missing container is not read at all and still counts as
finished. ``rgb`` is zero in blanking. After the enable rises the first frame
starts at (0, 0), two cycles after the synchronized enable. While disabled,
the engine drives its outputs low and holds its Gray count and position
snapshot. A start handed over while the rx side reports the stream as not
running is ignored, so an rx reset, which returns the start toggle to zero,
never looks like a start. The engine does not check that h_active is a whole
number of containers.

Default timing
~~~~~~~~~~~~~~

======= ========= ======== ============== ============ ========= ======== ============== ============
stream  h_active  h_total  h_sync_start   h_sync_end   v_active  v_total  v_sync_start   v_sync_end
======= ========= ======== ============== ============ ========= ======== ============== ============
A       1920      2200     2008           2052         720       750      725            730
B       1280      1500     1328           1360         480       500      483            488
======= ========= ======== ============== ============ ========= ======== ============== ============

h_active must be a multiple of 128 pixels for stream A and of 64 for stream B,
so that a line is a whole number of containers.

Clocks, resets and clock stops
------------------------------

The five clocks are asynchronous to each other. Every crossing is a two-flop
synchronizer behind a wrapper, a Gray-coded count, or data qualified by a
synchronized toggle, and each gets a bounded ``set_max_delay`` in the
constraints.

Each domain has its own reset, asserted asynchronously and released
synchronously. ``rst_n`` resets the ``ref`` domain. ``presetn`` and ``rst_n``
reset the ``apb`` domain, and a PCLK stop does not, so the configuration
survives power-manager gating. The ``rx``, ``pixa`` and ``pixb`` domains are held
in reset by ``rst_n``, by a stop of their clock seen by the activity monitor,
and for ``rx`` also by ``phy_lock`` low.

Each monitored clock drives a free-running 3-bit Gray counter that only
``rst_n`` resets, through its own synchronizer, so it keeps counting while its
domain is held in reset. CLK_REF samples it through two flops. A running clock
advances it by 4.8 (CLK_RX), 3.96 (CLK_PIXA), 1.8 (CLK_PIXB) or 2.0 (PCLK)
steps a sample, which is never a multiple of eight, so every sample of a
running clock shows a change, and two samples in a row without one mean a
stop. The sequencer releases a domain when its request has cleared and its
clock has been seen running.

Clock trees
~~~~~~~~~~~

CLK_RX enters at the PHY pins in the southwest corner, while its heaviest
loads, the six FIFO write ports and the decoder's delay buffer, spread across
the block. FIFO A1 and A3 stand across the core as pillars, and a tree net
drawn over sinks on both sides of one has to cross the SRAM or run round it
unbuffered. The clock-tree hooks therefore build each tree in five steps.

1. A trunk of five ``sg13g2_buf_16`` buffers carries CLK_RX from the pin north
   through the west column and east to the centre of its sinks.
2. Each clock root whose sinks lie in more than one zone (west of FIFO A1,
   between the pillars, east of FIFO A3) gets a buffer per zone at the
   centre of that zone's sinks. A zone buffer on the far side of a pillar is
   fed round the pillar's end through the channel to its row, with a
   repeater every 400 um at most. The roots are the trunk's last net, the
   other clock ports and every clock-gate output. The tree builder then
   works below each zone buffer, with clusters of at most eight sinks
   because of the kit's fanout limit. From release 1.3 it is given its
   buffers: ``sg13g2_buf_8`` at each listed net's root and at each cluster,
   ``sg13g2_buf_4`` or ``sg13g2_buf_8`` between, and no dummy loads (Clock
   power below). Before the zones are drawn, a CLK_RX clock gate moves to
   the centre of its registers where that brings its farthest register more
   than 100 um closer, and from release 1.6 a CLK_RX gate with 90 or more
   registers (those of the Chien-Forney and key-equation units and the two
   of the CLK_RX counters) is fed from the trunk's last buffer through
   repeaters of its own, every 400 um at most, instead of hanging on its
   zone's tree as a leaf. A gate on the zone's tree reaches its registers
   through two trees in turn, and in run r36 the groups of the two largest
   gates were CLK_RX's latest at the tree step (2.643 and 2.544 ns on
   estimates, against 2.308 ns for the zone's own registers), so the
   balancing below raised the whole clock to them. With their own feeds
   they come early and are delayed to the rest (run r39: CLK_RX brought to
   2.394 ns).
3. Since every listed net is balanced on its own, a zone with fewer
   registers, a branch below a clock gate and a zone fed round a pillar
   arrive at different times. The balance points are the zone buffers and
   the clock gates. Each point's subtree is judged by the latest median of
   the register groups in it, and each clock is brought to its latest group,
   top down: an early point gets a chain of ``sg13g2_buf_1`` in front of its
   input, which shifts everything below it, and the arrivals are estimated
   again before the next level is judged. Registers that hang beside a lower
   point (a clock gate's enable register beside the gate) and leaf groups
   that the tree builder left more than 0.12 ns early get a chain of their
   own, in front of their leaf buffer or, where that net also feeds other
   tree cells, from the net itself with a ``sg13g2_buf_4`` as last stage.
   Two rounds are run. Delay is only added, so each clock's latest group
   keeps its insertion. From release 1.3 a group that lies within 0.15 ns of
   its clock's latest group gets no delay, and an earlier group is brought
   to 0.075 ns before the latest, the middle of that window. A chain stage
   counts 0.105 ns, what chains of six and eight stages read on the
   estimates of run r36 (0.099 to 0.112 ns; 0.09 ns had been counted, and an
   eight-stage chain that came late by that error raised the second round's
   target by 0.08 ns). From release 1.6 the chains, zone feeds and trunk
   are fixed in place (FIRM) after the step's legalization, since the later
   legalizations had moved a chain's cells apart and made it 0.134 ns a
   stage after routing.
4. The SRAM clock pins are taken off before the tree is built, because the
   builder would give the macros a tree of their own. After balancing each
   pin is fed by a buffer of its own (with repeaters every 400 um, round any
   pillar between), from the net of its clock's tree in its own zone whose
   arrival plus that chain comes nearest to 0.2 ns before the median of all
   the clock's registers; nets inside the delay chains are not used. Where
   no net comes late enough, a chain of ``sg13g2_buf_1`` goes in front of the
   feed's first buffer, in two rounds. The lead gives the write ports part of
   their hold (about 0.9 ns at the slow corner) and the read paths' setup
   some margin; it is kept small because the SRAMs count in the domain's
   skew, and hold repair gives the write ports the rest. An earlier lead of
   0.5 ns (run r13) broke the 0.6 ns skew target by itself.
5. The constraints are read again, so that the port budgets follow the built
   tree, and setup and hold are repaired.

The CLK_RX trunk and the zone feeds are routed at double width and spacing.

The tree step judges arrivals on placement estimates, which read the long
tree wires slow, while a chain of ``sg13g2_buf_1`` hardly depends on its
wiring: once routed, the branches behind chains come out late (run r14's
base layout: CLK_PIXA's skew 0.706 ns with nominal extraction). The ECO stage
therefore trims the chains on the extracted wires, upstream chains first:
a chain whose sinks' median is more than 0.1 ns after its clock's register
median loses as many stages from its head as its own delay per stage covers.
On that layout this took 50 buffers out of 39 chains and the skews to 0.417,
0.447 and 0.265 ns in CLK_RX, CLK_PIXA and CLK_PIXB.

The specification allows 2.7 ns of insertion to every CLK_RX sink, macros
included, and 0.6 ns of skew in each domain. The clock tree check
(``scripts/check_clock_tree.tcl``) judges both at each corner on the wires
that sign-off gives that corner, which are the flow's extraction with the
capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
without the OCV derates. On release 1.6's final layout (run r39, after the
timing ECO stage) the arrivals are:

========== ================ ================ ================ ================
clock      slow, min to max slow, skew       fast, min to max fast, skew
========== ================ ================ ================ ================
CLK_RX     1.861 to 2.448   0.587            0.832 to 1.050   0.219
CLK_PIXA   2.124 to 2.399   0.275            0.896 to 1.019   0.123
CLK_PIXB   2.111 to 2.375   0.264            0.899 to 1.014   0.115
PCLK       1.018 to 1.181   0.163            0.420 to 0.477   0.057
CLK_REF    0.472 to 0.485   0.013            0.194 to 0.203   0.009
========== ================ ================ ================ ================

Every domain meets the skew target, and CLK_RX stays within its 2.7 ns
insertion cap. CLK_RX's skew at the slow corner is the figure closest to
its limit (0.013 ns short of it; its earliest sink is an SRAM clock pin),
then CLK_RX's insertion there (0.252 ns).
Run r36's base layout, before the gate feeds and the chain changes above,
read 2.987 ns and skews of 0.719, 0.657 and 0.658 ns in CLK_RX, CLK_PIXA and
CLK_PIXB at slow (run record r36).

In run r13, with a 0.5 ns SRAM lead and zones below the pixel
clock gates that were not balanced against each other, the skews were
0.790, 2.648 and 2.460 ns in CLK_RX, CLK_PIXA and CLK_PIXB at slow.

CLK_RX reaches its registers 2.29 ns after the pin on average at the slow
corner and 1.04 ns at the fast one (run r19), so the PHY's 0.5 ns input hold
is met by the hold repair, which in run r13 put a delay cell
(``sg13g2_dlygate4sd3_1``) on each of the 33 PHY inputs.

The pixel clocks enter at the east edge next to their engines, and PCLK and
CLK_REF at the north edge next to the APB registers and the reference
monitor.

Clock power
~~~~~~~~~~~

At the workload, release 1.1 takes 52.6 mW, and its clock network 23.2 mW
of that (sign-off's figures for run r19). ``scripts/clock_power.py`` splits
sign-off's table of instances by the step that made each cell (the clock
network power table of run r19).

================================ ====== ========= ========= ========
part                             cells  power, mW wire, pF  pins, pF
================================ ====== ========= ========= ========
tree builder's buffers           1,148  17.32     18.31     31.08
tree builder's dummy loads       316    1.10      0         0
balancing chains                 651    2.82      2.57      6.23
SRAM clock feeds and lead chains 81     0.95      1.77      0.63
CLK_RX trunk and zone feeds      45     0.83      1.47      0.92
clock gates                      32     0.08      0.15      0.58
ECO stage's fanout splits        6      0.13      0.16      0.83
================================ ====== ========= ========= ========

CLK_RX takes 18.1 mW of the 23.2. The registers' clock pins take another
13.8 mW, which sign-off counts in its sequential group, and the hold cells
on the PHY inputs and SRAM write ports only 0.27 mW.

Every one of the tree builder's buffers is an ``sg13g2_buf_16``. Given no
list, the builder takes the library's largest buffer for roots and clusters
alike, and a cluster buffer then drives at most eight clock pins with the
drive meant for a trunk. Per rising edge at the typical corner, the
Liberty tables give 0.078 pJ of internal energy for ``sg13g2_buf_16``,
0.039 pJ for ``_8`` and 0.019 pJ for ``_4``, with 17.0, 8.6 and 3.7 fF at
the input. Each size down therefore halves a buffer's own power and the load
it puts on the level above.

Release 1.3 keeps the zones, the trunk, the SRAM feeds and their 0.2 ns
lead, and changes three things.

1. The builder gets ``sg13g2_buf_8`` for roots and clusters and may use
   ``sg13g2_buf_4`` between. The cluster size bounds what a leaf drives: eight
   clock pins and the cluster's wire. Run t29 read 86.7 ps as the worst
   clock-pin slew at the typical corner on placement estimates (release 1.1's
   trees 105.7 ps in the same reading, sign-off's limit 150 ps). A cluster
   buffer of ``sg13g2_buf_4`` (run t28) saves another 1.0 mW but makes every
   CLK_RX branch 0.2 ns slower, which leaves the latest register at 2.695 ns
   on estimates against the 2.7 ns cap.
2. No dummy loads. The builder adds them to even out its own levels, and
   the balancing below does that job.
3. The balance window of 0.15 ns. With delay added to every group that
   misses the latest by more than 0.08 ns, a chain's rounding (0.09 ns a
   stage as counted then) could make its group the new latest, so the second round raised
   CLK_RX's target from 2.681 to 2.774 ns in run t27. Aimed at the window's
   middle, a chain overshoots the latest group only when it misses by more
   than 0.075 ns, and run t28 kept the target at 2.683 ns. The window also
   leaves the groups near the top alone, which takes chains off.

The skew budget of each domain is 0.6 ns, judged without derates like the
rest of this section. Release 1.1's trees, balanced to within 0.08 to
0.12 ns, read 0.374 ns in CLK_RX on placement estimates and 0.427 ns after
routing and the ECO stage's trim. The window can cost more than its own
0.07 ns of extra spread, because the SRAM clock pins lead the median of
their clock's registers, and that median drops when groups that release 1.1
chained up to the latest are left in place. In the worst case the whole
window adds to the skew, which gives 0.374 + 0.15 = 0.524 ns on estimates
and about 0.58 ns after routing with release 1.1's growth, just inside the
target. The trials read less (CLK_RX 0.368 ns on estimates and at global
routes in run t29), because the median moved by a few hundredths only, and
the final layout is judged by the clock tree check at both corners. If the
skew comes too close to the target, the SRAM lead can be taken from the
latest group instead of the median. The ECO stage's trim of late chains
stays, since the routed trees depend more on their wires with smaller
buffers.

The insertion that the PHY's 0.5 ns input hold and the SRAM write ports are
buffered against does not grow (CLK_RX at most 2.491 ns on estimates, 2.484 ns
for release 1.1's trees). The hold repair runs on the new trees at both
corners as before, and the base run's record gives the hold cells on those
ports. Chain lengths are rounded to the nearest stage, so a chain lands
within 0.045 ns of its aim.

The trials judged the plan with ``scripts/trial_power.tcl``, which gives
each trial sign-off's activity of run r19 and lets every clock buffer take
its root's. That reading of release 1.1's final layout is 52.32 mW, against
sign-off's 52.59 mW.

=========================== ========== ======== ======== ======== ======== ========
trial, stage                power, mW  chains   CLK_RX   CLK_RX   CLK_PIXA CLK_PIXB
                                                max, ns  skew     skew     skew
=========================== ========== ======== ======== ======== ======== ========
release 1.1 (r19), tree     51.38      758      2.484    0.374    0.331    0.349
t25, buf_4/_8, leaves _4    43.15      1,604    2.873    0.381    0.492    0.268
t27, t25 without dummies    41.72      1,611    2.868    0.432    0.487    0.280
t28, t27 with window        40.95      1,228    2.695    0.392    0.331    0.309
t29, t28 with _8 leaves     41.92      549      2.491    0.368    0.322    0.315
release 1.1 (r19), routes   51.49      758      2.409    0.411    0.406    0.403
t29, global routes          42.04      549      2.375    0.368    0.388    0.351
=========================== ========== ======== ======== ======== ======== ========

The power column is at the workload with placement estimates, and the
arrivals are at the slow corner without derates (``scripts/check_clock_tree.tcl``).
The chain count includes the chains' last ``sg13g2_buf_4`` stages. Run t29
reached global routing without overflow, with a worst setup slack of
0.575 ns against 0.459 ns for release 1.1 at that stage and the same hold
margin. Run r22, the base run of the plan, read 43.23 mW at the workload
in sign-off (clock group 13.82 mW), with setup at +0.148 ns and hold at
+0.026 ns, CLK_RX's latest register at 2.472 ns and its skew at 0.466 ns,
and 72.2 ps as the worst clock-pin slew at the typical corner.

The plan is the flow's default (``DRX_CLOCK_PLAN=1.3``), and
``DRX_CLOCK_PLAN=1.2`` builds the trees of releases 1.1 and 1.2.

Release 1.3's ECO stage
~~~~~~~~~~~~~~~~~~~~~~~

Run r22 failed sign-off on three data pins, and its hold margin was 2 ps
over release 1.1's. The timing ECO stage (``flow/eco.tcl``) changes in five
ways for release 1.3; run record r23 gives the trials behind each.

1. A driver near its slew or capacitance limit on the extracted wires (70%
   of the limit) that has no larger size gets a buffer halfway to its far
   loads, as an over-limit net already did. Run r22's
   ``u_track_b.pending[34]`` was such a net: an ``sg13g2_a221oi_1`` driving
   360 um, over its limit before the stage and after it.
2. After the repair on the global routes, every ``sg13g2_buf_1`` on a signal
   net of more than 400 um takes ``sg13g2_buf_4``. The repair reads a net
   it has just made without a route, and in run r22 such a buffer drove
   1.1 mm and ended at 313.6 fF against 300.
3. Hold is repaired to 0.15 ns, on the extracted wires and on the global
   routes, where run r22 repaired to 0.1 ns and its reroute then took 75 ps
   from the worst path. On the global routes the hold repair may not take a
   path's setup below 0.45 ns, since that estimate reads setup about 0.3 ns
   high.
4. The nets between the ports and their buffers are kept out of the
   repairs, so that each port keeps its buffer beside its pin and hold delay
   goes behind it.
5. The antenna repair after detailed routing, here and in the sync
   polarity ECO's routing step, allows congestion as the global routes
   before it do. Otherwise it marks the guides congested wherever the
   global routes have overflow, and the detailed router refuses them.

In run r23 the stage left setup at +0.135 ns and hold at +0.128 ns in
sign-off, on the same trees as run r22. Release 1.2's ECO on that database
then read setup at +0.050 ns, below release 1.3's goal of +0.078 ns: its
reroute leaves a one-sized ``sg13g2_o21ai_1`` on 121 fF in an SRAM read
path of pixel engine A (run record r23, Sign-off). The sync polarity ECO
buffers such drivers since then (Sync polarity ECO (release 1.2)), and in
run r24 release 1.3 read setup at +0.272 ns and hold at +0.136 ns on the
same base and stage databases as run r23. Run r25 built the same databases again
and signed release 1.3 off with these figures.

Release budget
~~~~~~~~~~~~~~

A stopped domain must leave reset within 32 of its own cycles of its clock's
first edge. For CLK_RX the budget is:

=========================================== ===================
step                                        CLK_RX cycles
=========================================== ===================
Gray counter reset synchronizer, 2 stages   2
CLK_REF sample phase, 2 stages, release     at most 4 CLK_REF
register (4 x 4.8)                          19.2
rx reset synchronizer, 2 stages             2
rx reset pipeline, 3 stages                 3
total                                       at most 26.2
=========================================== ===================

Inside ``rx`` the released reset is distributed as a synchronous pipeline with
one stage per region, so every region leaves reset in the same cycle and no
reset net is longer than about 600 um. This is how the CLK_RX reset meets
recovery at 120 MHz across the die.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 4 CLK_REF cycles (160 ns), so that the
``ref`` reset synchronizer and the sequencer's hold registers see it, and every
clock must toggle during the hold or after it. ``presetn`` must stay low for
at least 2 PCLK cycles. A domain's reset from the sequencer lasts at least two
CLK_REF cycles, which covers every pipeline and handshake of that domain: the
toggles of each crossing are cleared on both sides.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration lives in the ``apb`` domain and is always writable. Error, retry
and loss counters count in their source domains and are read through a
snapshot handshake, so bursts of events are not lost and counting goes on
while PCLK is stopped. An APB read of a counter of a domain in reset completes
with ``apb_slverr``. Reads of ``STATUS`` and ``IRQ_STATUS`` never fail.

When a pixel domain is in reset, the rx side stops writing that stream, drops
its containers, reports it as down and clears its tracker. When ``rx`` is in
reset, the pixel engines keep their sync timing and drive black until their
stream runs again.

Clock gates
~~~~~~~~~~~

Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from
``scan_en``) gate the tracker slot banks, the APB register bank, the counters,
the decoder's key-equation and Chien stages when idle, and each pixel engine
while its stream is disabled.

Floorplan
---------

The block is a 1.6:1 rectangle, long side east to west. The floorplan script
sizes the core from the synthesized standard-cell area (518,755 um2 without
the buffers that synthesis adds and the floorplan removes) and the 1,000,167
um2 of macros at 52% starting utilization, which gives a core of 2,161.92 x
1,349.46 um (run r05). The PHY pins lie on the western third of the south
edge, the display ports on the east edge, and APB, CLK_REF, ``rst_n``, ``irq``
and the test ports on the north edge, west of the north macro row.

The SRAMs only let Metal5 cross them, and Metal5 runs east to west, so every
macro blocks north-south wires. The plan's three full-width macro rows closed
the die to them (the first placed run overflowed by 35,493 in a trial global
route, with 1,058 nets crossing the middle row). The floorplan is therefore:

=================== =========================================================
place               contents
=================== =========================================================
west column         the RS delay buffer upright at the west edge (R90, pins
                    east), the link front by the PHY pins, the decoder, parser,
                    trackers and scheduler; APB registers and the reference
                    monitor in its north part by the north pins
south row           FIFO A0 and A2 along the south edge in the east two thirds
                    (MX, pins north)
pillars             FIFO A1 and A3 upright over A0 and A2, halfway up (R90 and
                    R270), pins facing each other across the centre, where
                    pixel engine A reads all four banks
north row           FIFO B0 and B1 along the north edge over A0 and A2 (R0,
                    pins south), with FIFO B's logic and pixel engine B below
                    them
=================== =========================================================

Each tracker compares every sequence number that the parser reads against
all 64 slots of its stream, so the parser and both trackers must lie
together. Left to itself, the global placer
pulls them east over FIFO A1 after the FIFO write port and the pixel
engines' slot-flag synchronizers, and splits them on both sides of the
pillar. Global placement therefore runs with the nets between this cluster
and the FIFO side cut at the FIFO side (1,487 pins), and they are connected
again right after it. The cut nets are the FIFO write port, registered in
the parser, and the slot flags, which cross into the pixel clocks through
synchronizers, so both may be long. Each cell's unit comes from the
registers of its fan-out cone, since flat synthesis names only the
registers after their unit.

Macros in one row stand 10 um apart, and a 30 um keep-out surrounds each one.
North-south wires pass through the west column and on both sides of each
pillar. The trial global route of run r05 has no overflow and uses 33% of the
routing resources, and the regions are 45% to 53% dense.

The SRAM inputs allow 0.5952 ns of transition at the slow corner, much less
than the standard cells. A small gate fed over a long net keeps a slow edge
at an SRAM pin even when its own load is small (FIFO B0's write enable in run
r13: a ``nor2_1`` fed over 1.2 mm from the parser, 0.823 ns), and the
resizer, which repairs a driver against its own load, leaves it. After the
tree step and again in the ECO stage on the extracted wires, every SRAM
input whose slew exceeds 80% of the limit gets a ``sg13g2_buf_4`` in front
of each slow input of its driving gate, or between a driving register and
the SRAM. In run r19 no SRAM input is over the limit.

Power grid
~~~~~~~~~~

Metal1 rails join TopMetal1 straps that run north to south and carry the
block's supply pins. Metal5 straps run east to west over the SRAMs and join
their Metal4 supply pins. Nothing is drawn on TopMetal2, which belongs to the
chip's straps.

Protocol models
---------------

The retry protocol is model-checked in Murphi (``make model``, outside CI),
at the smallest size at which requests collide: four slots, sequence numbers
modulo 16.

The message model has the transmitter with its sending rule, a downlink that
loses containers and burst headers, an uplink that loses whole windows, the
tracker and the display. It checks slot ownership, stale or damaged data
shown, order, deadlock and that a stream always starts, in 6.6 million states
and about 95 s. It leaves out the second stream, display deadlines (a late
container is just shown black), the codeword structure, the header fields
other than f + n, and the crossing delays except two bounds. Its
counterexamples gave two rules of this specification: h follows r, and slots
are pending from r + L. A third showed that the re-check of s at the CRC
stage is needed, and the run keeps a variant without it that must fail.

The pipeline model follows one tracker and the scheduler cycle by cycle, with
the slot tables, the acceptance and CRC-stage checks, the base advance, and
the scheduler reading the pending flags one cycle late. It finds no violation
in 5.3 million states (3.5 minutes). It leaves out the second stream except as
a competitor for pick cycles, a stream going down after it has started,
containers refused outside the window, and the position snapshot, start
handoff and status words. Its counterexamples gave the scheduler's mask of
slots requested in the current window and the busy slot until the CRC check.
Each counterexample is a case of the tracker unit test, and the repeated
request and the twice-lost container are cases of the bench's ``requests``
and ``retry`` runs.

Verification
------------

The self-checking testbench drives the block from a transmitter model that
builds every burst with its parity and scrambling, reads each uplink window
and follows the status words as the sending rule says. Two display checkers
rebuild every container from the panel outputs and judge it as the right
picture, as black where a loss allows it, or as wrong. A model of the reset
structure runs on the bench's own clocks and pins: the activity counts with
their two-stage reset synchronizers, the CLK_REF sampling in two stages, the
lock synchronizer, the holds of at least two CLK_REF cycles, each domain's
two-stage synchronizer and the three-stage ``rx`` pipeline, all bypassed in
test mode. It gives the edge at which every domain leaves reset, and the bench
judges from that edge on.

======== ==================================================================
run      cases
======== ==================================================================
workload peak load of both streams with losses and correctable errors
resets   each domain reset alone in mid-traffic, with an access right after
minreset resets at their minimum length, from the start state and from a
         random one, and a short stretch in test mode
sweep    resets swept across a snapshot handshake and a stream start
retry    retry leads at peak, a dropped window, aimed retries, a container
         and its first retry lost
align    one-sided resets at each frame-start residue, clock restarts next
         to a CLK_REF edge
config   register values, non-default timing, counts over a PCLK stop,
         reads on the first edge after a PCLK stop, interrupts and error
         responses
requests a full request window, containers lost two and three times, losses
         at peak
parser   uncorrectable codewords over container headers, five in one burst
         with codeword 0 among them, a lost frame start, a stream restarted
         inside a burst by CTRL and by a pixel clock stop
rotation byte rotations after retraining, one and four missed markers,
         missed markers over bursts with losses, a noise superframe at a
         missed marker with a good codeword 0, a rotation change while
         locked
replay   the reference model's golden downlink and uplink
======== ==================================================================

The checks that rest on a rule of their own are these:

- A marker counts towards the lock when the edge that takes its first word
  finds ``rx`` out of reset, as the model gives it. Every uplink window after a
  release is judged, present or absent, and ``phy_tx_valid`` must stay low in
  every cycle that ``rx`` spends in reset. In test mode ``rst_n`` is released
  between the edge that drives a marker's first word and the one that takes
  it, and that marker must start the lock.
- An APB transfer away from a reset of ``apb`` takes exactly the wait states
  of its register (the interface specification, Registers), and one whose
  setup phase ends on the release edge of ``apb`` exactly one more. A read
  whose setup phase ends on the first PCLK edge after a stop must return what
  changed during the stop.
- After a pixel clock restarts, the first data enable is at the port exactly
  8 cycles after the first edge out of reset (two enable synchronizer stages,
  the enable register, the first cycle of run and four pipeline stages), and
  the domain leaves reset within its budget of 32 cycles. The same budget is
  checked for CLK_RX.
- S6 and S7 count the bursts since the last marker found at its place, so
  after missed markers they add up.
- A burst whose codeword 0 is uncorrectable raises no h, so no new container
  of that burst may be requested in its window. Those that were lost must be
  requested in the next window.
- No slot is requested more than twice in one lap, and a container lost two
  or three times while the base stands still is requested exactly twice. The
  ``requests`` run loses one stream B container three times in each slot bank
  that its first window reaches (all but bank 4).
- Every new container must arrive at least 2,180 cycles before the display
  has finished the container ahead of it. The check is off while the link
  recovers from lost bursts (after a reset, a clock stop or an unlock), whose
  retries go out ahead of new containers, for two superframes after a stream
  starts, since the start is chosen against the display's frame, and for six
  superframes after an aimed retry of the ``retry`` run, whose fillers hold
  new containers back. In the workload run the shortest new-container lead
  is 2,670 cycles.

Mutants
~~~~~~~

Ten mutants of release 1.5's sign-off draw survived the bench without the
cases above. Five of them are caught now. The other five change no output
for any input that the ports allow, for the reasons below.

Release 1.6's RTL gives a draw of its own. In its sign-off (run r39) five
mutants survive: 11 (number 12 below), 93, 94 and 100, equivalent for the
reasons below, and 112, which is not equivalent and which no bench case
catches yet (below). Mutant 106 was set aside there by the tool's rule for a
RAM's unused reads.

====== ================================================ ==========================================
number mutant                                           outcome
====== ================================================ ==========================================
10     pixel fetch reads from the load on, not from the caught by ``config`` (R7): stream A has
       frame top                                        its vertical sync in active line 1, so the
                                                        rest of that frame must stay black
12     CLK_RX activity count, Gray decode of bit 1      equivalent, see below
20     stream B slot 56 request count bit 0 set on      caught by ``requests``: a container of
       every clocked cycle                              slot 56 lost twice is requested once only
30     test-mode reset bypass of the CLK_PIXA activity  caught by ``minreset`` (test mode): with
       count stuck off                                  the clock stopped the count shows one
                                                        change, and IRQ_STATUS bit 1 is set
90     tracker B slot-bank 1 clock enabled by a request caught by ``requests``: the request count
       only while not running                           stays low and a container of bank 1 lost
                                                        three times is requested a third time
93     decoder ``out_valid`` without reset              equivalent, see below
94     decoder ``out_last`` without reset               equivalent, see below
100    request count that does not saturate at 3        equivalent, see below
104    link front starts a burst at the fourth miss     caught by ``rotation``: the burst after
                                                        the fourth missed marker would add to
                                                        RX_CORRECTED
106    FIFO A bank 2 read enable stuck on               equivalent, see below
====== ================================================ ==========================================

Mutant 90 changes more than power. The slot registers of a tracker run on
the bank's gated clock, so with the request term gone a request in a cycle
with no base advance and no mark to that bank is lost.

Mutant 12 makes the count step through 000, 001, 011, 010, 110, 100, 101, 111
and back to 000. That is still a cycle of all eight codes, so two samples are
equal exactly when they would be with the right decode, and the reference
monitor uses the count for nothing else. The step from 111 to 000 changes
three bits, which matters only for a sample taken during the change in
silicon, and no simulation of the RTL shows it.

Mutants 93 and 94 keep the value that ``out_valid`` or ``out_last`` had when
the reset came. The first CLK_RX edge loads both from the buffer stage, which
is reset. In functional mode ``rx`` leaves reset at least five edges after
its request clears, so no unit out of reset sees the old value. In test mode
the reset follows ``rst_n`` and can end before the first edge when CLK_RX is
stopped. The parser then sees one word with valid set and every other field
zero: a data word of zeros in the lost state, which leaves its state, its
CRC register and its queues as they are, and moves only the word index, which
the next first word resets. Every other user of ``out_last`` gates it with
``out_valid``, which mutant 94 still resets.

Mutant 100 needs a count of 3, which never occurs. The scheduler requests
only pending slots, and a slot is pending only with a count under 2. The pick
is made from pending flags three cycles old, but the skip masks of the last
two picks and the window's mask of requested slots keep a slot from being
picked twice in one window, and the next window comes more than 1,900 cycles
later, when the flags show the new count. A pick that arrives after the base
has passed its slot counts for the new lap, whose count was just cleared.

Mutant 112 of release 1.6's draw holds ``u_parser.pointer_usable_q`` at 1,
so every pointer word arms the parser's resume, usable or not. A pointer of
63 (no header) then resumes at index 0, which no data word has, so the
transmitter's own pointers give the same outputs. It differs on a good
codeword whose pointer word is malformed (wrong tag, reserved bits set, a
failing CRC-8 or an offset that is not allowed) while the parser is lost:
the design ignores that pointer and drops the containers that start in the
codeword, while the mutant resumes at the offset and parses the word there
as a header. A transmitter that follows this specification never sends such
a word, and a decoder miscorrection can make one, but the bench sends none:
a case with a valid offset under a broken CRC-8 after an uncorrectable
codeword would catch the mutant, and it is not written yet.

Mutant 106 reads bank 2 of FIFO A in cycles without a read request. The
unpack stage takes ``rd_data`` only in the cycle after a request, and the bank
select register loads only with a request, so in that cycle the selected bank
is the one just read. An extra read changes the bank's output only after a
cycle without a request, where the output is either not taken or taken for a
black word, whose data is replaced by zero.

Known limitations
-----------------

These are the limits of the design and of its checks that we know of and
keep.

- Five mutants of release 1.6's sign-off draw survive the bench. Four are
  equivalent for the reasons given under Mutants. The fifth, 112 (the
  parser's pointer check held true), is not: the bench has no case with a
  malformed pointer word in a good codeword, which would catch it.
- From release 1.5 a panel with an active-low data enable sees DE asserted
  (low) while its pixel domain is in reset and from reset until its stream
  is first enabled, since the engine's copy of the polarity resets to 0
  and is taken only when the enable rises. Taking the bit while disabled
  would need a synchronizer for it in each engine.
- A read of ``STATUS``, ``IRQ_STATUS``, ``SNAPSHOT`` or a counter returns
  the state from before a PCLK stop when PCLK stops after the edge that
  ends its setup phase (the interface specification, Reads after a PCLK
  stop). Only a stop before the setup phase is covered by the wait states.
- Release 1.6 reads the same ``ID`` as release 1.5, so software cannot tell
  from the ID whether the receiver mends of release 1.6 are present.
- The FIFO read bank-select register has no reset. It is loaded on every
  read, so no output depends on its start value.
- The interrupt mask, the status levels and the received flags cross into
  their reader's domain bit by bit, each through its own synchronizer. A
  change of several bits can therefore be seen for one cycle as a mix of old
  and new bits. This specification treats each bit as an independent level,
  and the crossings check of sign-off does not judge reconvergence.
- The bench knows the release of every domain from its model of the reset
  structure, but only in test mode does a case put a marker's first word in
  exactly the first ``rx`` cycle after the release. In functional mode the
  boundary is judged whenever a marker happens to fall next to it, and no
  case forces that.
- No lead is judged while the lead check is off, that is while the link
  recovers, after a stream starts and after the aimed retries of the
  ``retry`` run, where new
  containers wait behind retries or fillers by design. The ``rotation`` run's
  case of four missed markers does not turn the check off after its unlock,
  and it passes the check only because the link and the display happen to
  line up.
- The twelve bench runs take about 33 s in sign-off, most of it in the
  design's gated-clock logic, where we would like about 15 s.
- Metal5 straps run only over the SRAMs. Over the standard cells they would
  run parallel to the rails and the grid tool refuses them, so the rails join
  the TopMetal1 straps directly.

RTL structure and size
----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - domain
     - cells (own synthesis)
   * - ``u_link``
     - ``link_front``
     - rx
     - 908
   * - ``u_rsdec``
     - ``rs_decoder`` with the delay buffer
     - rx
     - 13,105
   * - ``u_parser``
     - ``container_parser``
     - rx
     - 2,754
   * - ``u_track_a``, ``u_track_b``
     - ``seq_tracker``
     - rx
     - 3,193 each
   * - ``u_sched``
     - ``uplink_scheduler``
     - rx
     - 3,863
   * - ``u_pix_a``, ``u_fifo_a``
     - ``pixel_engine``, ``stream_fifo``
     - pixa, rx
     - 1,336
   * - ``u_pix_b``, ``u_fifo_b``
     - ``pixel_engine``, ``stream_fifo``
     - pixb, rx
     - 1,404
   * - ``u_apb``
     - ``apb_regs``
     - apb
     - 1,485
   * - ``u_cnt_rx``, ``u_cnt_pixa``, ``u_cnt_pixb``
     - ``counter_bank``
     - source
     - 587, 206, 206
   * - ``u_ref``
     - ``ref_monitor``
     - ref
     - 118

The cell counts come from each unit's own synthesis at the slow corner, before
buffering. The plan estimated about 28,000 cells. The first synthesis of the
whole block in the flow (run r05) gives 44,105 cells, of which 9,522 are
buffers that the floorplan removes, so 34,576 standard cells and 518,755 um2. The decoder is the largest unit at
13,105 cells against 9,500 planned, because of its second Chien search (20
positions a cycle) and its pipelined key equation. The planned size is
therefore about 34,600 cells. W stays at 64 because of the link budget,
and nothing is padded or cut to reach a size.

The block is hardened as one flat level. Synthesis flattens the hierarchy,
and sign-off times the whole layout at once, so no timing across partitions
is needed and none is run. The IR-drop limit of 3% belongs to this one level.

Test
----

Full scan with eight chains of 603 flops (one of 604), 4,825 flops in all.
The flops are taken domain by domain in the order CLK_RX, CLK_PIXA, CLK_PIXB,
PCLK and CLK_REF and cut into the eight chains, and each segment is ordered by
position. A chain changes domain only through a lockup latch
(``sg13g2_dllrq_1`` with its reset tied off, clocked by the launching flop's
clock and transparent while that clock is low), so a chain tolerates skew
between the clock ports during shift. There are four such latches, in chains
5, 6 and 7 (two in chain 7). A synchronizer's first stage always travels with
its second stage, so no chain ends on it.

========== ========================================= =======
chain      domains                                   flops
========== ========================================= =======
0 to 4     CLK_RX                                    603 (chain 3: 604)
5          CLK_RX 242, CLK_PIXA 361                  603
6          CLK_PIXA 163, CLK_PIXB 440                603
7          CLK_PIXB 81, PCLK 453, CLK_REF 69         603
========== ========================================= =======

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, every clock port runs at
25 MHz, clock gates are transparent and internal resets are taken from
``rst_n``. The tester drives the five clock ports in phase from one shift
clock, so sign-off times the clocks together, and each lockup latch is checked
for setup and hold with the insertion of both trees. A latch passes its bit
half a cycle after the launching edge, which leaves about half a shift cycle
for skew between the clock ports in either direction. The functional
crossings into the flops' D pins are not sampled in shift and have no hold
check in this mode. The scan ports have setup and hold checks against the
shift clock at the tester timing of the integration notes (Port budgets,
Scan shift).

RTL changes
-----------

The RTL was frozen at commit 6a504c6 for releases 1.1 to 1.5. The two full
passes to GDS (runs r08 and r09) asked for no RTL change, and releases 1.2
to 1.5 changed the function only through ECO patches on a routed layout
(sections below). Release 1.6 takes those patches into ``rtl/`` and ``tb/``
and mends four receiver defects (section Release 1.6), so its layout is a
new run of the base flow. A later RTL change needs a reason from a report,
a review or a failing test, and is listed here with that reason.

Sync polarity ECO (release 1.2)
-------------------------------

Release 1.2 adds an active-low option for each sync of each panel (the
interface specification, Sync polarity) as a functional ECO on the routed
layout of release 1.1. Releases 1.2 to 1.5 are built this way at commit
e099b56, where the RTL stays frozen, the base flow builds release 1.1's
function, and ``make signoff`` applies the ECO to it and signs off both. From
release 1.6 the function is part of ``rtl/``. The change lives in eco/ as patches on the frozen RTL and
testbench, which ``make sync-src`` applies to a copy under build/, and the
copy's synthesis with the base's script is the reference for the equivalence
check of the ECO's netlist.

The ECO script (eco/sync_eco.tcl) reads release 1.1's final database and makes
the change by query: nine new flops (four polarity bits in the APB bank, the
two copies in each pixel engine and read data bit 31), the write and read
decode of bit 31, an XOR in front of each sync's output register, and the new
ID from tie cells on read data bits 0 and 1. Synthesis folded the old ID into
the read multiplexer, so the bits are replaced only while an ID read is
captured, and the tie cell that held ``apb_rdata[31]`` low now gives bit 0.
New cells take free sites next to their loads, and every start cell keeps
its place and size. Each new flop hangs on the nearest leaf of its clock's
tree with fewer than eight sinks and takes its reset and scan enable from the
nearest net of those trees with room. It goes into the chain that has a
segment of its clock and is shortest, after the nearest flop of that clock,
so chains 5, 6 and 7 grow to 604, 606 and 608 flops.

The repair works only on the new nets, and the global router routes only the
nets that the change touches, so every other net keeps its global route.
One kind of start net gets a buffer too, since release 1.3. The script
extracts the start database's wires as the timing ECO stage does, and each
start cell whose output edge there is slower than 1.0 ns at the slow corner,
on a path with less than 0.5 ns of setup slack, gets an ``sg13g2_buf_4``
beside it that drives all its loads. The reroute below changes every wire a
little, and a one-sized gate on a long wire turns that change into the
largest delay: in run r23 the net of an ``sg13g2_o21ai_1`` in an SRAM read
path of pixel engine A came out at 121 fF against 114 fF, and the path lost
86 ps. The global routes read that edge at 0.96 ns against 1.71 ns
extracted, so the repair on them cannot find such nets. On run r24's start
database the rule picked five ``sg13g2_o21ai_1`` of pixel engine A's
unpack, and release 1.3 then read setup at +0.272 ns in sign-off. The
buffers are named ``sync_edge_buffer_N``, apart from the new nets'
``sync_STEM_N``, and the script stops when a net has the name of an
instance, since sign-off's extraction leaves such a net without
parasitics. The
detailed router could route the touched nets with every other wire of release
1.1 in place, but it then ripped up and rerouted nearly two hundred untouched
nets around the new wires, clock trunks among them, and the gated clock of
pixel engine A lost 14 fF and 0.23 ns of insertion at the slow corner, which
took setup to -0.229 ns and hold to -0.097 ns. So eco/sync_route.tcl removes
every signal wire and routes the design again along the global routes, as
the timing ECO stage does.

Spare cells (release 1.4)
-------------------------

Release 1.4 adds spare cells to the base, so that a change of a few
registers and some tens of gates can be made in metal alone after the base
layers are fixed. The spares are placed by the base flow and never used by
it: their inputs are tied low, their outputs are open, and every name starts
with ``spare_``. The sync polarity ECO of release 1.2 runs on the new base
as before and adds its own cells beside the spares.

Cluster
~~~~~~~

Every cluster holds the same cells. The mix follows what a small change
needs: a register or two with the design's own reset and scan, the common
gates of its next-state and decode logic, a multiplexer for a read or a
hold, an XNOR for a compare or a polarity, a buffer of the size that the
timing ECO stage gives long nets, and a hold delay cell, since a metal-only
change cannot add one.

======================== ====== ===============================================
cell                     count  use in a change
======================== ====== ===============================================
``sg13g2_sdfrbpq_1``     2      register with asynchronous reset and scan, as
                                every functional flop of the design
``sg13g2_nand2_2``       2      decode, enables
``sg13g2_nor2_2``        2      decode, enables
``sg13g2_inv_1``         2      polarity, complements, a register that resets
                                to 1 (stored inverted)
``sg13g2_buf_4``         1      a load beyond a cluster's reach, a tap on a
                                weak driver, or a slow net
``sg13g2_mux2_1``        1      hold or load, read data select
``sg13g2_xnor2_1``       1      compare, polarity
``sg13g2_a21oi_2``       1      read data or-ing, next state
``sg13g2_o21ai_1``       1      next state
``sg13g2_dlygate4sd3_1`` 1      hold delay on a new scan hop or data path
``sg13g2_tiehi``         1      a new constant 1
``sg13g2_tielo``         1      a new constant 0
======================== ====== ===============================================

The inputs of a cluster's 16 spares (33 pins) are held by five
``sg13g2_tielo`` cells of their own, eight pins each at most because of the
kit's fanout limit, so a cluster has 21 cells and 319 um2 (283 um2 of
spares and 36 um2 of holding ties). The cells are named
``spare_DOMAIN_NN_TYPE_K`` (for example ``spare_clk_pix_a_03_nand2_1``, the
second NAND2 of cluster 3 of CLK_PIXA's logic), the holding ties
``spare_DOMAIN_NN_hold_K`` and their nets ``spare_DOMAIN_NN_hold_K_lo``,
where DOMAIN is the clock of the logic that the cluster was placed for.

Reach
~~~~~

A spare drives a new wire to its loads, and at the slow corner that wire
costs a weak gate most. With the flow's signal wire estimate of 0.173
fF/um, the Liberty delay slopes at the slow corner around 40 fF give the
delay that 250 um of wire (43 fF) adds at a spare's output, and the edge
that the next stage then sees:

======================== ============== ============== ==============
cell                     slope, ps/fF   250 um, ns     edge, ns
======================== ============== ============== ==============
``sg13g2_o21ai_1``       10.6           0.46           0.69
``sg13g2_xnor2_1``       9.1            0.39           0.59
``sg13g2_a21oi_2``       4.8            0.21           0.31
``sg13g2_nor2_2``        4.6            0.20           0.30
``sg13g2_dlygate4sd3_1`` 4.4            0.19           0.30
``sg13g2_sdfrbpq_1``     4.4            0.19           0.29
``sg13g2_mux2_1``        4.4            0.19           0.29
``sg13g2_inv_1``         4.3            0.19           0.28
``sg13g2_nand2_2``       3.9            0.17           0.23
``sg13g2_buf_4``         1.3            0.06           0.09
======================== ============== ============== ==============

We allow a spare half a nanosecond of wire at the slow corner, 6% of the
CLK_RX period, with the slower edge's cost in the next stage (0.10 to
0.16 ns at 0.6 ns of edge) counted in. Every spare but the two one-sized
gates stays inside that at 250 um. ``sg13g2_o21ai_1`` and
``sg13g2_xnor2_1`` reach about 190 and 220 um, and an SRAM input, whose
edge limit is 0.595 ns, about 150 um; beyond that their output goes through
the cluster's ``sg13g2_buf_4``. A spare input also loads the net that it
taps, whose driver a metal-only change cannot resize. Where that driver is
one-sized and the tap is longer than 100 um, the tap goes through the
``sg13g2_buf_4`` too.

So every logic cell must lie within 250 um (Manhattan) of a cluster. Logic
cells are the flops and gates; buffers, delay cells, tie cells and the cells
of the clock trees are not, since the repairs after placement string
repeaters through channels that hold no logic (in run r26 such buffers lay
up to 490 um from any cluster between the FIFO pillars). The spare report
gives their reach too, but judges only the logic cells. The rule is applied
to each domain on its own: the cells of a domain's logic
(its flops, by the clock at their clock pin, and every gate that one of
those flops reaches through gates) must lie within 250 um of a cluster of
that domain, so that the rx units, both pixel engines, the APB registers
and the ref domain each have clusters of their own. A last pass covers every
other logic cell (gates that only ports or macros feed) with a cluster of
the nearest domain. The domain in a cluster's name says
where it was placed, not what it may serve: a change may take gates from
any cluster within reach, and a spare flop takes the domain of the clock
leaf that it joins. The spare report gives the number of clusters within
reach of each cell, so that a larger change can be judged against it.

Number and share
~~~~~~~~~~~~~~~~

The clusters are chosen from the global placement by a greedy cover
(``flow/spare_plan.py``). Candidate centres lie on a 20 um grid, off the
macros, their halos and the placement blockages. Each step takes the
candidate that brings most of a domain's uncovered cells within 210 um,
which leaves 40 um for the cluster's own spread, its legalization and the
moves of cells after global placement, and
among equal candidates the one where global placement left most free space.
The spare report judges the reach again on the logic cells of the final
database, so a gate that the later stages place outside the reach fails it.

On run r26's placement the cover gave 61 clusters (CLK_RX 31, CLK_PIXA 13,
CLK_PIXB 11, PCLK 5, CLK_REF 1, four of them for cells of no domain), so
976 spares and 305 holding ties, 1,281 cells or 2.8% of the 45,782 standard
cells of its final database. Counted as the logic cells are (buffers, delay
and tie cells aside), the 732 logic spares are 2.1% of the logic cells. The
share is uneven by domain, since every domain needs its own reach: in the
rx units it is about 1.3%, in each pixel engine about 7%.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created in the hook after global placement and the scan
stitch (``flow/spares.tcl``). Each cluster takes five neighbouring rows;
its cells go onto the rows' own sites and orientation, two sites apart,
where the block clears the row ends, the macros, the placement blockages
and the clusters placed before it, at the place nearest the plan's centre
(at most 30 um away, or the step fails; two clusters of different domains
may share a centre). The cells are then FIRM, so every later legalization
(detailed placement, the clock tree step, the repairs and the timing ECO
stage) treats them as fixed and places the logic round them. The flow's
checks through placement run the spare report on the placed database with
the plan (``scripts/ci_flow.sh``). Spare gates,
spare and holding ties and the holding nets are marked dont_touch, which
keeps them out of the resizer's repairs and resizing in every later stage,
the timing ECO stage and the sync polarity ECO included. The spare flops
are not marked, because the tree builder stops on a dont_touch flop, and
they need no mark: their clock pins are tied low, so no clock tree reaches
them, and no repair works on a flop whose inputs are constant and whose
outputs are open. OpenSTA lists their clock pins as unclocked register
pins. The spare report (``scripts/spare_report.py``) reads the spares from
a final database and fails when a cluster is missing or incomplete, a
spare has been resized, moved from its cluster or connected (spares that a
change names are allowed), or a cell is out of reach.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change keeps every cell where it is, fill included, and rewires
only metal and vias. It clears dont_touch on the spares and holding nets
that it uses and on nothing else. A gate is used by taking its inputs off
the holding net and onto the change's nets and connecting its output to its
loads. A new constant comes from the spare tie cells, and an input that
must stay low may stay on its holding net. A change that adds a clock
crossing needs no new constraint, since every pair of clocks is bounded by
the shorter period (the constraints, Clock-domain crossings), but its
sign-off configuration lists the crossing with its scheme.

A spare flop needs a clock, a reset, its scan connections and its data:

- Its clock pin joins a leaf net of the clock that the register has in the
  RTL, gated or not, with fewer than eight sinks (the kit's fanout limit of
  8 binds the tree) and within 300 um. An SRAM clock feed and a net of a
  delay chain never serve. In run r25's final database most leaves had
  room (CLK_RX: 343 of its 532 leaf nets had fewer than eight sinks). A new
  sink on a leaf of seven sinks and 100 um of wire, 300 um away, adds
  about 28 ps to that leaf at the slow corner and arrives about 46 ps after
  its other sinks, with an edge of about 86 ps, well inside the skew and
  clock-pin slew limits.
- Its reset pin joins the reset net of its domain that the register needs,
  at the nearest net with room within 300 um.
- Scan: its scan enable joins the scan enable net at the nearest net with
  room, and it is spliced into a chain between a flop N and N's successor
  (a flop, or at a segment's end a lockup latch) of the same domain, with
  both on the leaf that the spare joins. The successor's scan input moves to
  the spare's output, and the spare's scan input takes the net that fed the
  successor, delay cells included, so both hops keep the skew that the
  chain had. Where no such pair shares a leaf with room, the hop whose
  capturing leaf is later goes through the cluster's delay cell. The
  chain grows by one flop, and the scan shift check takes the new lengths
  from the change's log.

The change's routing leaves every untouched wire as it is. The router
otherwise reroutes the neighbours of every new wire (in release 1.2's ECO,
nearly two hundred untouched nets, clock trunks among them), and marking
wires fixed does not stop it. So the routing step detaches the wire of
every other signal net, copies its shapes into special wires, which the
router only avoids, and takes its global routes off for the run. The router
then routes the touched nets alone, and the wires and global routes go back
unchanged. The base's stored pin access is cleared before the run, since
it names access points of pins that the held nets now make special, and
the router works it out again. The base's router runs Metal2 over the open pins of spares, so the nets
whose wires cover a pin that the change uses are routed again with the
touched ones, and after a routing round with markers, the nets that the
markers name. The antenna check follows, and a violation may be repaired
only by a jumper to a higher layer, since a diode is a new cell. A held
wire's copy takes the router's patches too (the short pieces of metal,
mostly 0.2 by 0.57 um of Metal2 below a via, that the router adds to a net
beside its paths), which the routing step reads from a DEF of the block.
Run r26's metal-only trial (a scratch bit in CTRL from four spares,
``make trial``) made a change in metal alone this way, with 21 nets
rerouted, but its copies lacked the patches: the new wires passed 0.17 um
from four of them, and the sign-off routing check found four Metal2
spacing errors that the router had not seen (run record r26). With the
patches held, run r29 routed the same change with no router marker and its
routing check passed (run record r26, The trial with the patches held).

Data-enable polarity (release 1.5)
----------------------------------

Release 1.5 adds an active-low option for the data enable of each panel
(the interface specification, Data-enable polarity) and raises the ID to
``32'h5244_5803``. It is built at commit e099b56 in metal alone on release
1.4's final database, the sync polarity ECO's result: the same cells in the same
places, fill included, with only metal and via layers changed. As for
release 1.2, the change lives in eco/ as patches (eco/de/rtl.patch and
eco/de/tb.patch, applied after release 1.2's patches by ``make de-src``),
and the copy's synthesis is the reference of the equivalence check.

In the RTL, ``CTRL`` bits 2 and 3 are two registers of the APB bank
(``cfg_a_de_low`` and ``cfg_b_de_low``), each engine copies its bit into
``de_low_q`` with the timing when its synchronized enable rises, and the
output register of DE takes ``visible ^ de_low`` while the engine runs and
``de_low`` in its last cycle before the gated clock stops. So DE sits at the
inactive level of the copied polarity whenever no pixel is shown.

The ECO script (eco/de/de_eco.tcl) builds this from 16 spares:

===================== ======================================================
part                  spares
===================== ======================================================
each CTRL bit         a flop and a MUX2 for the register, an inverter and an
                      AOI21 in front of the read data bit's next-state gate,
                      as in run r26's trial
each engine's copy    a flop and a MUX2 on the hold of the sync polarity
                      copies, and a BUF4 beside them that drives the copy
                      across the block to the output register
each DE output        an XNOR of the existing run-and-visible NAND with the
                      copy, in place of the inverter that fed the register
===================== ======================================================

The inverter that the XNOR replaces keeps its input and loses its output
net, like an unused spare. The ID needs no spare: release 1.2 put the new
ID on read data bits 0 and 1 through two multiplexers while an ID read is
captured, with a tie-low cell on bit 0 and a tie-high cell on bit 1, so bit
0's multiplexer moves to the tie-high net, and the tie-low cell is left
without a load.

The spare flops take the clock of their RTL register: the configuration
clock of the APB bank, and the ungated clock of each engine, on which the
sync polarity copies sit (not the gated clock of the output register). Each
is spliced into a scan chain beside a flop of that tree, as section Spare
cells describes, and the touched nets are routed with every other wire
held.

The edit writes the names of the spares it uses beside its database
(``6_0_de_spares.txt``), and the own checks take exactly those as cells in
use: the spare report allows their connections, and the floorplan check,
the clock tree check and the scan shift count the four flops as scan flops
and clock sinks, while any other spare on a chain or a tree still fails
them. A layer-by-layer comparison of the final GDS with release 1.4's
(``tests/mask_layers``) fails unless only metal and via layers differ. In
run r33 the change rerouted 74 nets, and Metal1 to Metal5 and Via1 to
Via4 changed (run record r33).

Release 1.6
-----------

Release 1.6 mends four receiver defects and two checks, and it is laid out
by a new run of the base flow with spare cells, so its function, including
the sync and data-enable polarity of releases 1.2 and 1.5, comes from
``rtl/`` and ``tb/``. The ID stays ``32'h5244_5803``. The changes are these:

================================ ==============================================
change                           where it is specified
================================ ==============================================
a codeword is uncorrectable      Codewords
when the register length differs
from the locator's degree
the superframe header only from  Superframe header, Sequence trackers
a burst whose marker was found
or one of whose containers
passed its CRC-32, and kept
through a stream restart inside
the burst
reads of ``STATUS``,             the interface specification, Reads after a
``IRQ_STATUS``, ``SNAPSHOT`` and PCLK stop
the counters wait until their
synchronizers are fresh
the clock tree check reads each  Clock trees
corner's own extraction
the scan ports are timed against the integration notes, Scan shift
the shift clock with a hold
check
large CLK_RX clock gates fed     Clock trees
from the trunk, chain stages of
0.105 ns, chains held in place
spare clusters on legal sites,   Spare cells (Placement and protection)
held in place from global
placement on
================================ ==============================================

The ECO scripts and patches of releases 1.2 and 1.5 (``eco/``) and the
metal-only trial are no longer part of the build or of CI. They run at
commit e099b56, which builds releases 1.1 to 1.5.
