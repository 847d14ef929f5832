r23: release 1.3's chain on the release draw's base, before the release run
==========================================================================

Run r23 takes release 1.3 through every level after the base flow: the
timing ECO stage with the changes below, release 1.2's patched copy and its
synthesis, the sync polarity ECO on the layout, and sign-off of both
configurations with the project's own checks (``scripts/signoff.sh``, as
``make signoff`` runs it). It ran at commit b2c3159 in a clone of its own, at
the flow's twelve threads. It is not the release run that the release needs:
its base was not built in the same command, but copied from a release run
that was stopped (see below).

The base is the one that ``make release`` builds at twelve threads from a
clean clone with release 1.3's clock plan (``6_final.odb`` f6abf8ed0def).
The stopped release run at de6d72e built it from an empty build folder, and
it has the same checksum as run r22's base (tree and route at four threads
from r19's placement), so the base flow at twelve threads repeats r22's
base to the byte. Nothing in the base flow's inputs changed between
de6d72e and b2c3159; the commits in between change only the ECO stage
(``flow/eco.tcl``, ``flow/cap_split.tcl``, the ECO margins in
``flow/config.mk``) and the sync ECO's routing step.

Release 1.3's base configuration (``rosarno_drx``, the timing ECO stage's
database) read SIGNOFF PASS with every own check passing: 43.351 mW at the
workload against release 1.1's 52.589, setup +0.135 ns and hold +0.128 ns,
the three goals met. Release 1.3 itself (``rosarno_drx_sync``, release
1.2's ECO on that database) read SIGNOFF FAIL on one goal only: setup
+0.050 ns against the goal of at least +0.078 ns (release 1.1's figure).
The specification's limits were all met (the slack group passed, with
43.388 mW), but the goal was not, so release 1.3 is not ready for its
release run.

.. image:: r23_final.png

The picture is release 1.3's final layout (the sync polarity ECO's GDS).

What changed against r22
------------------------

The clock plan is the default now (``DRX_CLOCK_PLAN=1.3``), and both sign-off
configurations carry release 1.3's goals: ``power_mw`` at most 48.0,
``setup_slack_ns`` at least 0.078 and ``hold_slack_ns`` at least 0.024.

The timing ECO stage changed in five ways (the specification, Release 1.3's
ECO stage). Its log in this run reads:

==================================================== ================ ================
step                                                 r22              r23
==================================================== ================ ================
drivers upsized near a limit (70%)                   268              268
drivers near a limit without a larger size, split    0                81
nets split in all (capacitance, SRAM outputs, above) 31               112
hold buffers on the extracted wires                  55 (to 0.1 ns)   256 (to 0.15 ns)
setup after the repair on the extracted wires, ns    +0.085           -0.029
buffers of the repair on the global routes           113 in 122 nets  107 in 116 nets
``sg13g2_buf_1`` on nets over 400 um to ``_4``       -                179
hold buffers on the global routes                    20 (to 0.1 ns)   37 (to 0.15 ns)
global-route overflow before detailed routing        0                14 (13 on Metal2)
diodes of the antenna repair (rounds)                166, 8 (2)       205, 5 (2)
setup / hold after routing and extraction, ns        +0.148 / +0.026  +0.135 / +0.128
==================================================== ================ ================

The setup figure after the repair on the extracted wires is the timer's
with the new buffers' nets unrouted (it warns that it falls back to wire
load models for them). Its worst endpoint was
``u_pix_a.u_unpack.data_q[26]``, and the setup repair's warnings (RSZ-0075)
name the drivers that it could not buffer again, FIFO A3's ``B_DOUT[26]``
and the split buffer ``cap_split_49`` among them; that path was not read
further. After routing, setup read +0.135 ns in the stage's own timing and
+0.13491 ns at sign-off.

Trials before this run
----------------------

Each trial ran the ECO stage on the base above. The stage repeats itself at
a fixed thread count, so the trial at twelve threads (t32) gives what the
release run's stage gives at its commit.

t31, at de6d72e, eight threads
  The stage then barred ``sg13g2_buf_1`` from both ``repair_design`` calls
  with ``set_dont_use`` and repaired hold to 0.2 ns on the global routes.
  Inside the repair on the global routes the resizer legalized all 47,322
  cells, which it did not do in r22 nor in t32 without the bar; the global
  routes then had 12 overflows on Metal2, the first detailed routing ended
  with no violation, the antenna repair put 207 diodes on 169 nets and
  marked the guides congested, and ``detailed_route`` stopped on DRT-0352.
  The bar was dropped for the resize of long-net buffers after the repair,
  and the antenna repair got ``-allow_congestion``. The hold repair to
  0.2 ns found 1,485 endpoints under its margin, so the margin became
  0.15 ns. Whether the bar alone caused the legalization was not tested.

t32, at b0ee583 (b43176b for the sync ECO), twelve threads
  The stage routed (setup +0.099 ns, hold +0.126 ns). A plain
  ``signoff run signoff/rosarno_drx.toml`` passed every group but the
  record (29 passed): power 43.343 mW against the committed record's
  52.589, which is release 1.1's and outside the record's 5%. The sync
  ECO then stopped in its first step: ``sync: port apb_sel has loads but
  no input buffer``. The hold repair on the global routes had put
  ``hold17203`` (``sg13g2_dlygate4sd3_1``) between the port and its buffer.
  The stage now keeps the port nets out of its repairs (b2c3159).

The release run
---------------

``make release RUN=r23`` was started four times from clean clones with
empty build folders, and stopped each time. The run at de6d72e was stopped
when t31 stopped on DRT-0352; the run at 641d2ab when t32's global routes
showed 14 overflows, the condition of t31's stop; the run at b0ee583
seconds after its start, when the same antenna fix went into the sync
ECO's routing step (b43176b); and the run at b43176b at 18:34 UTC, when
t32's sync ECO stopped on ``apb_sel``, which that run's would have repeated.
A release run takes about 3 hours 20
minutes; started after the fix, it would have ended too late to be
recorded with the rest of this work, so it was not started again, and this
run took its place with the base that those runs build.

Sign-off
--------

Both configurations ran through ``scripts/signoff.sh`` with a recorded
sign-off run (``signoff run --record``), eight lanes for the sync
configuration and four for the base, as ``make signoff`` runs them. The
sync configuration ran in a second clone of the same commit with the same
build folder (hard links), so that its recorded run did not wait for the
base's lock.

Base configuration (``rosarno_drx``)::

    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rosarno_drx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: rosarno_drx PASS, 5 passed, 0 failed

Its own checks: clock power table, floorplan targets, layout checks (21 of
21; clock tree at slow and fast), stop-restart 64 of 64, four-state, scan
shift 8 of 8.

Release 1.3 (``rosarno_drx_sync``)::

    FAIL  goals        7 of 8 items passed
            fail setup_slack_ns: 0.050385 (at least 0.078)
    SIGNOFF FAIL rosarno_drx_sync (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Its own checks all passed: clock power table, floorplan targets (scan
chains of 603 or 604 flops, four lockup latches), layout checks (21 of 21;
clock tree at slow and fast), stop-restart 64 of 64, four-state, scan shift
8 of 8. ``make signoff``'s line for it reads ``rosarno_drx_sync FAIL, 4
passed, 1 failed``, the failure being the sign-off run above.

The worst setup path of release 1.3 at the slow corner (func mode) is an
SRAM read, from FIFO A3 to pixel engine A's unpack register, in CLK_PIXA's
10.101 ns period::

     2.2469 ^ u_fifo_a.g_bank[3].u_ram.u_macro/B_CLK
     9.0660 v u_fifo_a.g_bank[3].u_ram.u_macro/B_DOUT[20]  (6.819 ns clock to output)
     9.1874 v cap_split_46/X (sg13g2_buf_8)
     9.6124 v wire16374/X (sg13g2_buf_16), after wire17003 and wire16841
    11.0360 ^ _74714_/Y (sg13g2_o21ai_1)  121.2 fF, slew 1.819 ns, 1.424 ns
    11.5692 v u_pix_a.u_unpack.data_q[20]/D
              slack +0.0504 ns

The same endpoint is the worst in the base configuration, at +0.1349 ns
(arrival 11.4834 ns). In the sync ECO's reroute the one-sized
``_74714_`` ends on a net of 121 fF, and it takes 1.42 ns to drive it; the
library has no larger ``o21ai``. How that net's wire compares with the
base's was not read. A buffer after ``_74714_`` or a driver of that net
with a larger size is the obvious repair, in the sync ECO's repair or in
the timing ECO stage (so that the net is short before the sync ECO routes
it again), and it is not made in this run.

Before and after
----------------

Release 1.1 is run r19 and release 1.2 run r21, both from sign-off, and the
clock network's parts from ``scripts/clock_power.py`` (the clock network
power tables of runs r19, r22 and r23). The clock tree figures are the
project's clock tree check (``scripts/check_clock_tree.tcl``) at the slow
corner on the final layouts. The column "r23 base" is the timing ECO
stage's database (configuration ``rosarno_drx``), and "r23 1.3" release
1.3's final database after the sync polarity ECO (``rosarno_drx_sync``).

==================================== ============ ============ ============ ============ ============
figure                               release 1.1  release 1.2  r22          r23 base     r23 1.3
==================================== ============ ============ ============ ============ ============
power at the workload, mW            52.589       52.608       43.229       43.351       43.388
clock group, mW                      23.219       23.224       13.816       13.835       13.847
sequential group, mW                 18.094       18.111       18.114       18.028       18.047
tree builder's buffers, mW           17.32        -            10.61        10.63        10.64
dummy loads, cells                   316          316          0            0            0
balancing chain cells (mW)           651 (2.82)   -            468 (1.21)   468 (1.21)   468 (1.22)
SRAM feed and lead cells (mW)        81 (0.95)    -            75 (1.00)    75 (1.00)    75 (1.00)
hold cells (PHY, SRAM write)         268 (132,35) -            283 (132,43) 546 (132,56) 546 (132,56)
setup slack at slow, ns              +0.078       +0.113       +0.148       +0.135       +0.050
hold slack at fast, ns               +0.024       +0.035       +0.026       +0.128       +0.130
CLK_RX latest at slow, ns            2.399        2.396        2.472        2.534        2.515
CLK_RX skew at slow, ns              0.427        0.427        0.466        0.513        0.505
CLK_PIXA skew at slow, ns            0.374        0.383        0.259        0.249        0.253
CLK_PIXB skew at slow, ns            0.273        0.263        0.271        0.268        0.267
clock-pin slew at typical, ps        63.2         62.6         72.2         72.3         72.8
cell area, um2                       740,919      742,536      709,410      716,245      717,875
==================================== ============ ============ ============ ============ ============

Release 1.2's clock network is release 1.1's with nine flops more, so its
parts were not tabled again. Against r22, the trees are the same (same
base); the ECO stage's new hold margins doubled the hold cells (546
against 283, 0.397 mW against 0.310 in sign-off's combinational group) and
bought 0.10 ns of hold at the fast corner, and setup lost 13 ps. CLK_RX's
skew grew from 0.466 to 0.513 ns and its latest register from 2.472 to
2.534 ns, both inside their limits (0.6 and 2.7 ns); which of the stage's
changes moved them was not read. The clock network's power table of the
base is runs/r23_clock_power.rst (its TSV beside it), and that of release 1.3 is runs/r23_sync_clock_power.rst.

Clock network power
-------------------

``scripts/clock_power.py`` wrote the clock network's table of each
configuration from its recorded sign-off run (runs/r23_clock_power.rst and
runs/r23_sync_clock_power.rst, TSVs beside them). The clock group is
13.835 mW in the base and 13.847 mW in release 1.3, against 23.219 mW in
release 1.1 (runs/r19_clock_power.rst): the tree builder's 1,147 buffers
take 10.64 mW against 17.32 for release 1.1's 1,148, there are no dummy
loads (1.10 mW in release 1.1), and 468 balancing chain cells take
1.21 mW against 651 and 2.82 mW. The hold buffers, which sign-off counts
in its combinational group, are 546 (0.398 mW) against release 1.1's 268:
132 on the PHY inputs as before, 56 on SRAM write ports against 35, and
the rest mostly on scan data inputs (290), from the ECO stage's higher hold
margin.

What was not done
-----------------

- The release run of release 1.3 (``make release`` from a clean clone with
  an empty build folder). So release 1.3 has no hand-off views, and the
  README's release table has no row for it. It waits for the setup goal of
  the sync configuration, above.
- The record rows of both configurations in runs/signoff.csv are this
  run's, copied by ``scripts/copy_results.sh`` (the netlist tables under
  tests/ and eco/results stay release 1.2's of run r21, which the README
  quotes). The release bars compare a release run with them, so a change
  that moves the sync configuration's figures by more than 2% needs a
  recorded run before the release run.
- The hold margin of 0.15 ns on the global routes with a setup floor of
  0.45 ns was set from r22's and t31's figures, not tried against other
  values.
- The flow's own fanout report after the stage lists six pins at 9 to 11
  loads; each of these nets carries antenna diodes, which the flow's timer
  counts and sign-off does not (its electrical check notes that diodes
  count as capacitance and not as fanout). Without the diodes none of them
  is over 8. This was read on the nets of t32 (``_50066_``, 6 loads and 6
  diodes; ``fanout16964``, 8 loads and 3 diodes), not on every listed pin
  of this run.
