r22: base run of release 1.3's clock plan
=========================================

Run r22 is the base run of the clock plan in the specification (Clock
power): the tree builder gets ``sg13g2_buf_8`` roots and clusters with
``sg13g2_buf_4`` or ``_8`` between, no dummy loads, and a 0.15 ns balance
window. It ran at commit 75501ba with ``DRX_CLOCK_PLAN=1.3``. The RTL,
constraints and every step up to placement are release 1.1's, so the run
took run r19's placed database (``3_place.odb``) and started at the clock
tree. The tree, the routing and the flow's report ran at four threads and
the ECO stage at eight, beside release run r21, so this is not the release
draw, which runs every step at twelve. Sign-off ran with the three goals of
release 1.3 added to the configuration in the run's own clone (not yet in
the repository, see below).

Power fell from 52.59 to 43.23 mW at the workload, and setup, hold and the
clock targets held. Sign-off failed on three pins in the electrical check,
none of them on a clock net.

.. image:: r22_final.png

Before and after
----------------

Release 1.1 is run r19 and release 1.2 run r21, both from sign-off. The
clock network's parts come from ``scripts/clock_power.py`` (the clock
network power tables of runs r19 and r22).

==================================== ============== ============== ==============
figure                               release 1.1    release 1.2    r22
==================================== ============== ============== ==============
power at the workload, mW            52.589         52.608         43.229
clock group, mW                      23.219         23.224         13.816
sequential group, mW                 18.094         18.111         18.114
tree builder's buffers, mW           17.32          -              10.61
dummy loads, cells                   316            316            0
balancing chain cells (mW)           651 (2.82)     -              468 (1.21)
SRAM feed and lead cells (mW)        81 (0.95)      -              75 (1.00)
hold cells (PHY, SRAM write)         268 (132, 35)  -              283 (132, 43)
setup slack at slow, ns              +0.078         +0.113         +0.148
hold slack at fast, ns               +0.024         +0.035         +0.026
CLK_RX latest at slow, ns            2.399          2.396          2.472
CLK_RX skew at slow, ns              0.427          0.427          0.466
CLK_PIXA skew at slow, ns            0.374          0.383          0.259
CLK_PIXB skew at slow, ns            0.273          0.263          0.271
clock-pin slew at typical, ps        63.2           62.6           72.2
cell area, um2                       740,919        742,536        709,410
==================================== ============== ============== ==============

Release 1.2's clock network is release 1.1's with nine flops more, so its
parts were not tabled again. The goals that release 1.3 is held to read::

    power_mw        43.229 (at most 48)
    setup_slack_ns  0.14751 (at least 0.078)
    hold_slack_ns   0.026259 (at least 0.024)

The tree builder's buffers now take 5.4 uW each instead of 10.6, and the
chains fell by a third because the window leaves the groups near the top
alone. CLK_RX's skew rose from 0.427 to 0.466 ns, inside the 0.42 to 0.58 ns
that the plan's review worked out, and its latest register arrives at
2.472 ns against the 2.7 ns cap. Hold is met by 2 ps more than the goal,
which is no margin to speak of.

The worst hold path is of the same family as release 1.1's: an SRAM read
address from pixel engine A's fetch unit, at the fast corner::

    0.8734 ^ u_pix_a.u_fetch.rd_addr[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    1.3222 ^ u_fifo_a.g_bank[1].u_ram.u_macro/B_ADDR[5]
    0.9389 ^ u_fifo_a.g_bank[1].u_ram.u_macro/B_CLK
    0.3069   library hold time
    0.0263   slack (MET)

The SRAM's clock comes through a lead chain of ten ``sg13g2_buf_1`` in front
of its feed. At the fast corner it arrives 0.066 ns after the launching
register, which lies among the earliest of CLK_PIXA's registers, and
0.033 ns before the clock's mean of 0.972 ns, where the slow corner's lead
of 0.2 ns would scale to about 0.09 ns. The SRAM's 0.307 ns hold time is
then met by the address path's own buffers. The plan's review expected this (finding
C3): a chain of small buffers and a feed of long wires scale differently
between the corners.

The CTS stage's database has the same checksum as trial t29's
(``4_1_cts`` 2879e35684f5), so the trial's readings at the tree and at global
routing hold for this run.

Sign-off
--------

::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL rosarno_drx (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The failing items, the same in both modes::

    slew/func/slow_1p08V_125C        2 pins over; worst u_track_b.pending[34]$_DFF_PN0_/D 2.586 ns (at most 2.507), _50517_/Y 2.585 ns
    capacitance/func/slow_1p08V_125C 1 pins over; worst load_slew16979/X 313.6 fF (at most 300)

Both are data nets that the ECO stage's reroute made longer than its repair
allowed for. ``_50517_`` is an ``sg13g2_a221oi_1``, which has no larger size,
and drives a 360 um net to ``u_track_b.pending[34]``, one of track B's
pending flops that placement puts about 400 um from their logic (release
1.1 read 2.342 ns on ``pending[5]`` of the same family). ``load_slew16979``
is an ``sg13g2_buf_1`` that repair placed beside ``u_track_b.start_slot[2]``
and that drives a 1.1 mm net to a single ``sg13g2_mux2_1``. The clock plan
does not touch either net. They are the kind of miss that run record r18
describes under What the margins do not cover.

The own checks passed: floorplan targets, the layout checks (21 of 21,
clock tree at both corners), and the netlist simulations (stop-restart 64 of
64, four-state, scan shift 8 of 8).

A second ECO round
------------------

A second round of the ECO stage on this database (``make eco-round
ECO_FROM=eco ECO_VARIANT=eco2``, twelve threads) repaired on the extracted
wires (+0.161 ns setup, +0.100 ns hold), removed every wire and then stopped
in its repair on the global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_67521_/Y' and net '_28971_' at grid (234000, 658800): found route to 1 pins, expected 2

So the three pins stay open in this run. The fix belongs in the base flow
before the release run: track B's pending flops placed next to their logic
and long nets given a
stronger driver than ``sg13g2_buf_1`` in the ECO stage's repair.

What was not done
-----------------

- The release 1.3 goals are not in the committed sign-off configurations.
  With them, the release 1.2 build that the repository makes by default
  would fail its power goal, so they go in with the commit that makes
  release 1.3's clock plan the default.
- Release 1.2's functional ECO was not applied to this base, and its
  configuration was not signed off on it.
- No release run of release 1.3 was made, and no hand-off views.
- The port skew per interface was not read beyond sign-off's pass.
