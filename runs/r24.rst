r24: release run of release 1.3
================================

Run r24 is ``make release RUN=r24`` in a clean clone of commit d937ee9 with
an empty build folder, at the flow's pinned twelve threads, on a machine of
the same kind as the earlier runs (15 cores; the build folders of runs r22
and r23 were not on it, so every level was built from the sources). It
built the base flow and its timing ECO stage, release 1.2's patched copy and
its synthesis, and the sync polarity ECO with its new edge buffers, and then
signed off both configurations with a recorded run, the release bars, the
own checks and the hand-off views.

- Release 1.3's base configuration (``rosarno_drx``) read SIGNOFF PASS with
  the release bars, its record compared with run r23's rows (21 of 21), and
  every own check passed.
- Release 1.3 (``rosarno_drx_sync``) read SIGNOFF PASS in its recorded run,
  with all eight goals met (43.398 mW at the workload, setup +0.272 ns, hold
  +0.136 ns), and SIGNOFF FAIL in its release run on the record bar alone:
  setup +0.27197 ns against run r23's recorded +0.050385 ns, outside the
  record's 0.167 ns. Every own check passed.

So release 1.3 is not signed off by this run. The committed record of the
sync configuration was run r23's, made before the sync polarity ECO
buffered the slow start drivers (commits 46a64a0 and d937ee9), and that
change moved setup by 0.22 ns. Run r23's record says that such a change
needs a recorded run before the release run (runs/r23.rst, What was not
done). That run was not made first: on this machine it would have had to
build every level again (about 3 hours before its sign-off), and the
release run after it would not have ended inside this work's time. The
record rows of both configurations in runs/signoff.csv are now this run's
recorded runs' (``make results``), so a release run of the same commit's
sources compares with them.

.. image:: r24_final.png

The picture is release 1.3's final layout (the sync polarity ECO's GDS,
``klayout -zz -r scripts/layout_picture.py``).

The log of ``scripts/signoff_levels.sh``::

    signoff levels: commit d937ee9, run r24, release 1
    23:05:53 base flow
    00:48:34 base flow and timing ECO stage: exit 0
    00:48:34 sync synthesis: exit 0
    00:48:34 sync layout ECO
    01:31:01 sync layout ECO: exit 0
    01:31:01 sync sign-off
    03:01:31 done
    rosarno_drx: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx PASS, 7 passed, 0 failed
    rosarno_drx_sync: FAIL
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF FAIL
      make signoff: rosarno_drx_sync FAIL, 6 passed, 1 failed

The whole run took 3 hours 56 minutes (23:05 to 03:01 UTC, make's exit at
03:11 after the hand-off). The base flow and the ECO stage took 1 hour 43
minutes together (1 hour 23 in run r21 on the earlier machine), the sync
layout ECO 42 minutes. The base's recorded run took 60 minutes, the sync
configuration's 70, of which it waited 17 for the base's to release
``runs/signoff.csv``; each release run ran beside its own checks and
hand-off.
Nothing else ran on the machine but the layout picture and, for five
minutes during the sync configuration's release run, the integration
figures (two jobs).

Databases
---------

=========================================== ============= =============
database (``6_final.odb``, sha1)            r23           r24
=========================================== ============= =============
base flow                                   f6abf8ed0def  f6abf8ed0def
timing ECO stage, release 1.3's base        64c1685b00b5  64c1685b00b5
sync polarity ECO, release 1.3              (r23's ECO)   a0cce345bded
=========================================== ============= =============

The base flow and its ECO stage repeat run r23's databases to the byte (and
the base repeats run r22's), at the same thread count on the new machine.
The sync polarity ECO differs by design: its script now buffers slow start
drivers (the specification, Sync polarity ECO (release 1.2)).

The sync polarity ECO's edge buffers
------------------------------------

On the start database's extracted wires at the slow corner the rule picked
five drivers, all ``sg13g2_o21ai_1`` of pixel engine A's unpack, each on a
net of two pins (the ECO's log)::

    sync: _74688_/Y (sg13g2_o21ai_1) edge 1.588 ns, setup slack 0.4460 ns, 2 pins on its net
    sync: _74697_/Y (sg13g2_o21ai_1) edge 1.401 ns, setup slack 0.2042 ns, 2 pins on its net
    sync: _74714_/Y (sg13g2_o21ai_1) edge 1.713 ns, setup slack 0.1349 ns, 2 pins on its net
    sync: _74723_/Y (sg13g2_o21ai_1) edge 1.590 ns, setup slack 0.4711 ns, 2 pins on its net
    sync: _74732_/Y (sg13g2_o21ai_1) edge 1.559 ns, setup slack 0.4995 ns, 2 pins on its net
    sync: 5 start drivers with an edge over 1.0 ns on paths under 0.5 ns

Each got an ``sg13g2_buf_4`` (``sync_edge_buffer_55`` to ``_59``) beside
it. The ECO reported 0 start cells moved and 0 resized, and sign-off's
design figures count 61 cells added, none removed, resized or moved. The
ECO's own timing read setup +0.591 ns on the global routes (run r23:
+0.447) and +0.272 ns and hold +0.136 ns after routing and extraction;
sign-off read +0.271965 and +0.136286 ns.

Trial t34 before this run
-------------------------

Trial t34 ran the ECO of commit 46a64a0 on run r23's start database (a
copy of its build folder on the earlier machine). The rule picked the same
five drivers. The buffers were then named ``sync_edge_N``, the stem of the
nets that the script's ``new_net`` makes, and four nets
(``sync_edge_56`` to ``_59``) took an instance's name; sign-off's
parasitics group failed ("4 of 44848 loaded nets have no or partial
parasitics"), while its timing read setup +0.27197 ns and hold
+0.13629 ns, the figures that this run's sign-off reads with every net
extracted. Commit d937ee9 names the buffers ``sync_edge_buffer_N`` and
stops the script when a net has an instance's name; the same loop found
those four nets on the trial's database and none on the start database.
A second trial with the fix was stopped with the machine before it ended,
so this run is the first to route the ECO of d937ee9.

Sign-off
--------

Base configuration, recorded run and release run (record against run
r23's rows)::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rosarno_drx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3, recorded run and release run::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rosarno_drx_sync: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.27197, recorded as 0.050385 (within 0.167)
    SIGNOFF FAIL rosarno_drx_sync (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Both mutant draws left the survivors of earlier runs: 29 of 30 in the
general draw (survivor 12, ``u_act_rx.gray_q[2]``) and 16 of 20 in the
control draw (93 and 94, the RS decoder's ``out_valid`` and ``out_last``
without reset; 100, a tracker slot's count; 106, pixel engine A's fetch
read enable).

Own checks
----------

Each configuration ran its own checks on its final netlist and layout:
clock power table, floorplan targets (scan chains of 603 to 604 flops in
the base and 603 to 608 in release 1.3, four lockup latches, the bypassed
lockup caught), the layout checks (21 of 21 in each; clock tree at slow
and fast), and the netlist simulations::

    stop-restart: PASS, 64 of 64 cases pass; the forced-reset run and the cut-reset netlist fail as they must
    four-state: PASS, no unknown control output after reset; the netlist with an open reset pin fails as it must
    scan shift: PASS, 8 of 8 chains shift; the broken chain fails as it must

The tables are tests/NAME/results.rst for the base and
eco/results/NAME/results.rst for release 1.3, both from this run.

Hand-off
--------

The hand-off views of both configurations were written from the clean work
tree of d937ee9 with the recorded runs' extraction, and all 14 read-back
checks passed for each: ``runs/r24_handoff_manifest.tsv`` (database sha1
64c1685b00b5) and ``runs/r24_sync_handoff_manifest.tsv`` (a0cce345bded).
Each corner's Liberty view is written in a session of its own. Since
release 1.3 did not read SIGNOFF PASS with the release bars, its views are
not a release.

Before and after
----------------

Release 1.1 is run r19 and release 1.2 run r21, both from sign-off; r23 and
r24 from their recorded sign-off runs. The clock parts come from
``scripts/clock_power.py`` (runs/r19_clock_power.rst, runs/r23_*.rst and
runs/r24_clock_power.rst, runs/r24_sync_clock_power.rst). The clock tree
figures are the project's clock tree check (``scripts/check_clock_tree.tcl``)
at the slow corner on the final layouts, and the clock-pin slew is
sign-off's ``clock_slew_ps``.

==================================== ============ ============ ============ ============ ============
figure                               release 1.1  release 1.2  r23 1.3      r24 base     r24 1.3
==================================== ============ ============ ============ ============ ============
power at the workload, mW            52.589       52.608       43.388       43.351       43.398
clock group, mW                      23.219       23.224       13.847       13.835       13.853
sequential group, mW                 18.094       18.111       18.047       18.028       18.051
tree builder's buffers, mW           17.32        -            10.64        10.63        10.65
dummy loads, cells                   316          316          0            0            0
balancing chain cells (mW)           651 (2.82)   -            468 (1.22)   468 (1.21)   468 (1.21)
SRAM feed and lead cells (mW)        81 (0.95)    -            75 (1.00)    75 (1.00)    75 (1.00)
hold cells (PHY, SRAM write)         268 (132,35) -            546 (132,56) 546 (132,56) 546 (132,56)
setup slack at slow, ns              +0.078       +0.113       +0.050       +0.135       +0.272
hold slack at fast, ns               +0.024       +0.035       +0.130       +0.128       +0.136
CLK_RX latest at slow, ns            2.399        2.396        2.515        2.534        2.525
CLK_RX skew at slow, ns              0.427        0.427        0.505        0.513        0.506
CLK_PIXA skew at slow, ns            0.374        0.383        0.253        0.249        0.262
CLK_PIXB skew at slow, ns            0.273        0.263        0.267        0.268        0.268
clock-pin slew at typical, ps        63.2         62.6         72.8         72.3         68.7
cell area, um2                       740,919      742,536      717,875      716,245      717,915
==================================== ============ ============ ============ ============ ============

Release 1.3 keeps 9.19 mW (17.5%) of release 1.1's 52.589 mW off the
design at the workload, nearly all of it in the clock group (23.219 to
13.853 mW), and meets the goal of at most 48.0 mW. Its setup and hold
margins are above release 1.1's figures (the goals +0.078 and +0.024 ns).
Against run r23's release 1.3, this run's sync ECO (five edge buffers
more, and every net routed again) costs 0.010 mW and reads 0.222 ns more
setup.

Clock network power
-------------------

``scripts/clock_power.py`` wrote the clock network's table of each
configuration from its recorded sign-off run, in the run's clone
(/var/cache/rel24/main, which the tables' first line names):
runs/r24_clock_power.rst for the base and runs/r24_sync_clock_power.rst for
release 1.3, TSVs beside them. ``make release`` writes the same tables
under build/results/clock_power and build/sync/results/clock_power; they
were written again outside the build folder after the run, and their
bodies equal the run's. The clock group is 13.835 mW in the base and
13.853 mW in release 1.3: the tree builder's 1,147 buffers take 10.63 and
10.65 mW, 468 balancing chain cells 1.21 mW, the 75 SRAM feed and lead
cells 1.00 mW, and there are no dummy loads. The hold buffers are 546 in
both (0.397 and 0.398 mW in sign-off's combinational group), 132 of them on
the PHY inputs and 56 on SRAM write ports.

CLK_RX's skew
-------------

CLK_RX's skew rose from release 1.1's 0.427 ns to 0.513 ns in release
1.3's base. Read with the project's clock tree check on the base flow's
database before the timing ECO stage (``6_final.odb`` f6abf8ed0def and its
SPEF, on trial t34's copy), CLK_RX's skew is already 0.562 ns at the slow
corner (latest ``u_rsdec.u_key_equation.theta_q[55]`` at 2.563 ns,
earliest FIFO A3's ``A_CLK`` at 2.001 ns) and CLK_PIXA's 0.603 ns; the ECO
stage's trim takes them to 0.513 and 0.249 ns. So the rise comes from the
base's tree and routing (release 1.3's clock plan), not from the ECO
stage. Releases 1.1 and 1.2 have release 1.1's clock plan, so their
0.427 ns is not the same tree. Both stay inside the 0.6 ns limit; the
margin is 0.094 ns in release 1.3.

What was not done
-----------------

- A release run of release 1.3 that reads SIGNOFF PASS with the release
  bars in both configurations. The next one compares with this run's
  record rows; it was not started, since it takes about 4 hours on this
  machine.
- The record of the sync configuration was not made in a run of its own
  before this release run, as run r23's record asks (above).
- Trial t34's second trial, with the naming fix, did not finish; the fix
  was first routed in this run.
- No other thread count or machine kind was tried.
