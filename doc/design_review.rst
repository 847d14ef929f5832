Rosarno-DRX design review
=========================

The plan was reviewed before design work by readings that each looked for one
kind of failure, and again later by a reading of the plan against the
requirements. Each finding below was worked through with numbers, and the
design was changed for it. The last column names the bench run (``tb/``, by its
``+test=`` name), the project's own check or the run record under ``runs/`` that
covers it. The status of each test is in ``tb/pending`` and the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At peak load a transmitter that waits for the reported base gives the
       first new stream A container of a burst only about 1,690 cycles of lead,
       while a retry takes 2,160, so about a quarter of stream A could not be
       repaired. One lost status window starves display A.
     - high
     - The status reports base and display position. The transmitter
       extrapolates the base and sends each container just after its slot
       frees, less one line blank. Early containers are refused and requested.
     - ``retry`` (lowest new container lost at peak load, dropped status
       window), ``workload``, Murphi message model
   * - R2
     - A late retry of s lands while the display reads s, is written into the
       slot being read, and its mark at CRC time sets the slot received for
       s + 64, which is then dropped as a duplicate.
     - high
     - Accept s only in [r + 2, r + W), carry s to the CRC stage, and mark only
       if s is still at or above r.
     - ``retry`` (retries landing in the slot being read and the next one),
       Murphi pipeline model, tracker unit test
   * - R3
     - A stream A frame is 16 mod 64 containers, so after a one-sided reset the
       picture stays shifted by up to 48 containers.
     - high
     - The rx side passes the frame-start slot to the engine, which loads its
       read pointer at its next frame start.
     - ``align`` (panel cycle and retraining at all four frame-start residues,
       pixels checked), stop-restart simulation
   * - R4
     - A west column of 720 x 1,350 um with three macros had to hold about
       16,000 cells at over 85% density, while the east half was 20% full.
     - high
     - FIFO rows along the south and north edges in the east two thirds, two
       FIFO pillars between them, the decoder logic in an open west column
       with the delay buffer upright at its edge, the APB registers and
       reference monitor in the north-west.
     - density by region and congestion maps of runs r03 to r05 (west column
       52%, east half 45% to 50%)
   * - R5
     - The real macro row with halos needed 2,144 um, which the core reaches
       only if synthesis is within 3% of the estimate.
     - medium
     - Macros in one row stand 10 um apart, and the delay buffer no longer
       shares a row with two FIFO macros. The floorplan script fails when the
       widest row and the west column do not fit the core.
     - floorplan script check (run r01 stopped on it with a stand-in top)
   * - R6
     - The activity detector sat in the domain that it released, so a stopped
       domain never left reset. A toggle sampled at 25 MHz aliases, and the
       release budget left out the rx reset pipeline.
     - medium
     - A free-running 3-bit Gray counter per monitored clock, reset by
       ``rst_n`` only. The budget counts four CLK_REF cycles, the two-stage
       synchronizer and the three-stage rx pipeline, 26 CLK_RX cycles.
     - ``resets`` (restart just after a CLK_REF edge), stop-restart
       simulation, system unit test
   * - R7
     - After a panel cycle the engine reloaded its default timing while APB
       read back the programmed one. Registers in ``pixa`` would refuse writes
       while the panel is off.
     - medium
     - Configuration stays in ``apb`` and is always writable. The engine takes
       its copy when it leaves reset and when its enable rises.
     - ``config`` (non-default timing kept over a panel cycle)
   * - R8
     - One table update a cycle lost about one arrival mark a superframe to
       base clears. A scheduler reading the table one cycle late requested a
       container twice.
     - medium
     - Each slot has its own set and clear. The scheduler skips its own picks
       of the previous two cycles.
     - ``requests`` (full window, no repeated word, no lost mark), Murphi
       pipeline model, tracker unit test
   * - R9
     - Three request words in three CLK_RX cycles reached a 50 MHz counter
       through one synchronizer, so one was counted, and nothing was counted
       while PCLK was stopped.
     - medium
     - Counters count in their source domain and are read through a snapshot
       handshake. A read of a domain in reset gets ``apb_slverr``.
     - ``config`` (three losses in one burst read back as three, events
       during a PCLK stop counted), system unit test

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Containers are 34 or 18 words and only a header says which, so after an
       uncorrectable codeword the parser cannot find the next header. Dropping
       the rest of the burst loses about 60 containers, more than one uplink
       window can request. Searching for a header that passes its CRC-8
       fails on black pixels when the CRC starts at zero.
     - high
     - Data word 0 of every codeword is a pointer to the first header that
       starts in it, so the parser resumes at the next good codeword. The
       CRC-8 starts at ``8'hFF``. The pointers take 31 of the 68 spare words.
     - ``parser``, ``replay``, link and parser unit test
   * - S2
     - If the codeword holding the first frame-start container S is lost, the
       receiver drops S + 1 to S + 63 and requests nothing, no slot frees, and
       the stream stays black until the next frame start 32,400 containers
       later.
     - high
     - The status reports down, waiting and running. While a stream is
       reported as waiting, the transmitter sends again from S in every burst.
     - ``parser`` (lost frame start), Murphi message model
   * - S3
     - Loading the engine's Gray-coded read pointer with S mod 64 at stream
       start changes several bits in one edge, so rx can sample a value that
       never existed and move r far ahead of the display.
     - high
     - The engine returns a separate Gray count that is never loaded and
       advances only for containers read after the load. rx stores its value
       at S and adds the later difference to S.
     - ``parser`` (rx restart with S mod 64 = 48 while panel A runs),
       ``align``
   * - S4
     - The middle macro row filled 2,094 of about 2,156 um, leaving about 150
       tracks for some 250 north-south nets.
     - high
     - There is no middle row. The RS delay buffer stands upright at the west
       edge, and FIFO A1 and A3 stand upright as pillars over A0 and A2, so
       north-south wires pass through the west column and beside each
       pillar.
     - runs r03 to r05: trial global route from 35,493 overflow to none
       (``runs/r05.rst``)
   * - S5
     - With a lower bound of r + 2 from the start, S + 1 is refused at every
       stream start, and so is each of its retries, so the first containers
       of every start are shown black.
     - medium
     - The lower bound is r until the engine reports that it has loaded S, and
       r + 2 from then on.
     - ``parser`` (no black container at the start of an error-free stream),
       tracker unit test

Clock plan review, release 1.3
------------------------------

The clock power plan of release 1.3 (the specification, Clock power) was
read against the requirements by a reader who saw only those two
documents, while the plan's base run r22 was on its way. Each case was
worked on paper from the plan's own figures, and nothing was run for it.
Where the reading found a gap in the plan's argument, the specification was
changed, and the run or check that settles the case is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - case
     - severity
     - outcome
     - covered by
   * - C1
     - A domain's earliest and latest groups. The latest are gated branches
       in the zone farthest from the entry, fed round a pillar, and the
       earliest the SRAM clock pins 0.2 ns before the registers' median. The
       window spreads the groups by 0.15 ns, and routing grows the skew as
       in release 1.1 (0.374 to 0.427 ns in CLK_RX), so 0.42 to 0.45 ns is
       expected against 0.6 ns.
     - medium
     - Holds while the ECO stage's trim of late chains stays, since trees of
       smaller buffers depend more on their wires. The trim is kept.
     - ``scripts/check_clock_tree.tcl`` on run r22's final layout, slow and
       fast, macros included
   * - C2
     - PHY input hold at the fast corner. With 5% OCV each input needs about
       2.18 ns of path at slow and 0.73 ns at fast, so the slow corner sets
       the delay cells. The plan moves the latest CLK_RX arrival by 7 ps, and
       the window only leaves groups earlier.
     - low
     - Holds if hold repair runs on the new trees at both corners, which the
       flow does. The specification no longer claims that the hold cells
       stay as they were.
     - sign-off hold at slow and fast; run record r22 counts the hold cells
       on the PHY inputs
   * - C3
     - An SRAM write port. The lead's own hold margin is 0.2 ns plus the
       driving register's arrival less the median, 0.05 to 0.35 ns with the
       window against 0.08 to 0.32 ns before, and feed rounding can bring it
       near zero. At fast the feed's wire shrinks less than a chain of
       buffers, so the lead can shrink further.
     - medium
     - Holds because hold repair carries the write ports, as it did in
       release 1.1. The repair runs again on the new trees.
     - sign-off hold at the seven SRAMs' address, data and write enable pins
       at slow and fast
   * - C4
     - Port register skew. The window lets one port bus span groups
       0.15 ns apart, against 0.08 to 0.12 ns before. The port budgets leave
       about 2 ns.
     - low
     - Holds against the budgets. Sign-off's port skew limit was not in
       the reader's documents.
     - sign-off port budgets and port register skew at both corners
   * - C5
     - A clock restart. Tree buffers keep no state, so the first edge after
       a stop has the usual delay and slew, and neither the sizes nor the
       window change the monitor's detection. The reader counted about 27 of
       the 32 cycles for CLK_RX without the release budget, which the
       specification gives in its own section (26.2 cycles).
     - low
     - Holds. No change.
     - ``tests/stop_restart`` on the final netlist, 16 phases
   * - C6
     - The skew derivation. The plan said the window adds at most 0.07 ns,
       but the SRAM pins follow the median, which drops by up to the whole
       window when early groups are left in place: 0.374 + 0.15 = 0.524 ns on
       estimates and about 0.58 ns routed.
     - high
     - The specification now gives the worst case and the trials' figures,
       and names the fallback (the SRAM lead taken from the latest group).
       The skew target is judged without derates, as the check does.
     - ``scripts/check_clock_tree.tcl`` on run r22's final layout
   * - C7
     - The slew figure of the plan is at the typical corner on estimates.
       The reader expected the limit at slow at every tree pin.
     - low
     - The specification's clock-pin slew limit is at the typical corner.
       Slew at every pin and corner is sign-off's electrical check.
     - sign-off ``clock_slew_ps`` and the electrical check on run r22
   * - C8
     - Insertion: t29 reads 2.491 ns on estimates and 2.375 ns at global
       routes against the 2.7 ns cap.
     - low
     - Holds.
     - ``scripts/check_clock_tree.tcl`` on run r22's final layout
   * - C9
     - Chain rounding holds only if chains are rounded to the nearest stage.
     - low
     - The specification now says so (the script rounds to the nearest).
     - run t28 (the target moved from 2.681 to 2.683 ns)
   * - C10
     - Scan shift at 25 MHz crosses domains whose insertions differ by up to
       2.16 ns.
     - low
     - The chains carry lockup latches between clocks (Test), which the
       plan does not touch.
     - sign-off shift-mode hold and ``tests/scan_shift`` on run r22

Run r23 ran the checks named in the last column on release 1.3's two
layouts (the timing ECO stage's database and the sync polarity ECO's), with
release 1.3's ECO stage: the clock tree check passed at slow and fast
(CLK_RX skew 0.513 and 0.505 ns at slow, latest register 2.534 and
2.515 ns), sign-off's slack, clocks and electrical groups passed in both
configurations (hold +0.128 and +0.130 ns), and stop-restart (64 of 64) and
scan shift (8 of 8) passed on both final netlists. The sync configuration
failed its setup goal (run record r23), which none of the cases above
covers.

Run r24, the release run of release 1.3 at commit d937ee9, ran the same
checks on both layouts, with the sync polarity ECO's edge buffers: the clock
tree check passed at slow and fast (CLK_RX skew 0.513 and 0.506 ns at slow,
latest register 2.534 and 2.525 ns; at most 0.187 ns of skew at fast),
sign-off's slack, clocks and electrical groups passed in both
configurations (hold +0.128 and +0.136 ns, setup +0.135 and +0.272 ns),
and stop-restart (64 of 64), four-state and scan shift (8 of 8) passed on
both final netlists (run record r24).

Run r25, the release run of release 1.3 at commit 381dcfd (the sources of
d937ee9), built the same three databases to the byte and read the same
figures in the same checks; both configurations read SIGNOFF PASS with the
release bars (run record r25).

Spare plan review, release 1.4
------------------------------

The spare plan (the specification, Spare cells) was read against the
requirements by a reviewer who saw only those and the plan. The reviewer
worked a change in each domain, a new APB register with its copy in a pixel
engine, a changed constant, a scan re-stitch and the clock of a spare flop
at both corners, and recomputed the plan's figures from the kit's Liberty,
LEF and RC data. The plan was then changed before the base run of release
1.4 (run r26), whose first start, with the plan as reviewed, was stopped
during clock tree synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A change can count on only one cluster of its own domain within
       reach: two flops and eleven gates. A CLK_REF change of two registers
       and 30 gates finds one CLK_REF cluster in the block, and release
       1.2's change in metal would need at least three PCLK clusters.
     - high
     - Clusters are shared: a change takes gates from any cluster within
       reach, and a spare flop takes the domain of the leaf it joins. The
       spare report gives the number of clusters within reach of each cell.
     - ``scripts/spare_report.py`` on run r26's final databases
   * - S2
     - The plan gave no routing method for a metal-only change, and both
       known ones fail: routing the touched nets in place rerouted about
       200 untouched nets (release 1.2), and routing every wire again
       changes every wire.
     - high
     - Every untouched signal wire is held as a special wire while the
       touched nets are routed, and put back unchanged afterwards.
     - metal-only trial of run r26 (``nets_rerouted`` in sign-off)
   * - S3
     - Nothing kept a change metal-only: the routing steps' antenna repair
       adds diodes, OpenROAD refuses to rewire dont_touch spares and holding
       nets (ODB-0370, ODB-0372), and the spare report would fail on any
       used spare.
     - medium
     - The change clears dont_touch on its own spares and holding nets only,
       repairs antennas only by jumpers, and names its spares to the spare
       report. Sign-off's ``[frozen]`` keeps ``base_layers``.
     - metal-only trial of run r26 (``cells_added`` and ``cells_moved`` 0)
   * - S4
     - The clock rule "nearest leaf with room" could put a spare flop on a
       gated leaf that the register does not have in the RTL (it would miss
       updates while every timing check passes), on an SRAM clock feed, or
       on a leaf 1 mm away (277 ps late, 303 ps edge).
     - high
     - The flop joins a leaf of the clock that the register has in the RTL,
       within 300 um, never an SRAM feed or a delay chain net, and the
       reset join has the same bound.
     - equivalence (clock and edge of each register) and sign-off's clocks
       group in the metal-only trial of run r26
   * - S5
     - A direct scan hop has no hold fix in metal alone: with an early
       spare spliced before a flop on a late leaf, the 0.19 ns that
       clock-to-output leaves at the fast corner is gone.
     - medium
     - A spare is spliced between flops on the leaf it joins, and each
       cluster has an ``sg13g2_dlygate4sd3_1`` for a hop that has no such
       pair.
     - shift-mode hold in the metal-only trial's sign-off, and the scan
       shift simulation of its netlist
   * - S6
     - The reach counted only the spare's own delay. With the next stage's
       slower edge, 250 um of wire costs a one-sized gate up to 0.64 ns,
       and an SRAM input's edge limit is passed at about 150 um.
     - medium
     - NAND2, NOR2 and AOI21 are spared at drive 2 (0.17 to 0.21 ns at
       250 um). The two one-sized spares reach about 190 and 220 um, an
       SRAM input 150 um, and beyond that the cluster's ``sg13g2_buf_4``
       drives. A tap on a one-sized driver longer than 100 um goes through
       the buffer too.
     - the specification, Spare cells, Reach
   * - S7
     - A change that adds a clock crossing gets no constraint and no
       crossing entry.
     - medium
     - Holds for the constraint, since every pair of clocks is bounded by
       the shorter period. The plan now says that the change's sign-off
       configuration lists the crossing.
     - the constraints, Clock-domain crossings
   * - S8
     - The cover runs on the global placement, but the reach is judged on
       the final database, with tree, repair and ECO buffers that did not
       exist at the cover.
     - low
     - The plan says which cells the report judges, and the report fails a
       cell out of reach.
     - ``scripts/spare_report.py`` on run r26's final databases
   * - S9
     - The stated share (2.8%) counted buffers as logic: 68 clusters of 15
       spares are 2.95% of the 34,576 logic cells, 3.7% with the holding
       ties, and the share is 13 to 14% in the pixel engines.
     - low
     - The plan states the share against logic cells, with the holding ties
       apart.
     - the specification, Spare cells, Number and share
   * - S10
     - The scan enable join had no "with room" rule, "the flop before"
       missed the lockup latch at a segment's end, the name example lacked
       its index, "moved" had no reference, and OpenSTA lists the spare
       flops' clock pins as unclocked.
     - low
     - The plan is reworded on each point.
     - the specification, Spare cells

Run r26, the trial base of release 1.4, and its metal-only trial ran the
checks named in the last column, except where the run record says not:
the spare report passed on the final database of the base configuration
and on the trial's (four spares used); the trial kept ``base_layers``,
pins, pin order and outline with no cell added or moved, 21 nets rerouted,
and passed equivalence, the RTL check, slack (hold +0.126 ns in both modes
at the fast corner), clocks and the scan shift of its netlist. Its routing
check failed on four Metal2 spacing errors against held wires, which no
row above foresaw (run record r26, Sign-off of the trial).
