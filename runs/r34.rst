r34: release run of release 1.5
================================

Run r34 is ``make release RUN=r34`` in a clean clone of commit e099b56 with
an empty build folder, at the flow's pinned twelve threads (six for the
data-enable ECO), on a machine of 15 cores and 47 GB that another release
run (r35) shared from its third hour. It is the release run of release 1.5
that run r33 (runs/r33.rst) left to be made, with the clock tree and
floorplan checks that take the spares in use (b493500, 262d9f1) and r33's
record rows of ``rosarno_drx_de`` committed. It took 5 h 18 min (18:03 to
23:21), of which the base flow and its timing ECO stage took 1 h 44 min.

- Every database is run r33's to the byte: base flow 4430129f4a24, timing
  ECO stage 3720a552d8d5, release 1.4's sync ECO fa97bc634dd0 and release
  1.5's metal-only change cf8f95f92858.
- Verdicts, as the run printed them::

    rosarno_drx: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx PASS, 8 passed, 0 failed
    rosarno_drx_sync: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_sync PASS, 8 passed, 0 failed
    rosarno_drx_de: PASS
      signoff_record: SIGNOFF PASS
      signoff_release: SIGNOFF PASS
      make signoff: rosarno_drx_de PASS, 9 passed, 0 failed

- Recorded runs: base 29 groups passed, release 1.4 30, release 1.5 30; the
  release runs with the release bars 30, 31 and 31 (not applicable: frozen
  for the base, rebuilt, levels and faults for all).
- Figures of the release runs: base 43.339 mW, setup +0.138 ns, hold
  +0.131 ns; release 1.4 43.372 mW, setup +0.344, hold +0.130, cells added
  59, moved 0; release 1.5 43.380 mW, setup +0.344, hold +0.130, cells
  added, moved and removed 0, nets rerouted 74; DRC 0 in each. Bench figures
  as r33: turnaround at most 130 cycles, least new-container lead 2,839
  cycles.

Own checks
----------

Every own check passed on each of the three netlists: clock power, the
floorplan targets, the layout checks (clock tree, clock span, TopMetal2,
feed points, each with its doctored cases), the spare report (release 1.5:
16 spares in use), stop-restart 64 of 64 cases, four-state, scan shift 8 of
8 chains (each with its run that must fail), and for release 1.5 the mask
layers: 9 of 34 layers differ, all of them metal and via (Metal1 to Metal5,
Via1 to Via4), and the layout with new cells fails as it must.

Hand-off
--------

Each configuration wrote 21 views with 15 of 15 read-back checks passing,
and each manifest reads work tree ``clean`` at commit e099b56 (release 1.5:
database cf8f95f92858, GDS sha256 08ac73e7...). Release 1.5 is signed off
by this run; its manifest is runs/r34_de_handoff_manifest.tsv.

Clock tree at each corner's wires
---------------------------------

The clock tree check of this commit reads the nominal SPEF at both corners.
Read afterwards with the check of commit f0d4062, which scales the
capacitance as sign-off does (1.12 at the slow corner, 0.88 at the fast
one), on r34's release 1.5 database outside the release run, CLK_RX reads
2.583 ns of insertion and 0.561 ns of skew at the slow corner (2.489 and
0.521 on nominal wires), CLK_PIXA 0.317, CLK_PIXB 0.270, PCLK 0.167 and
CLK_REF 0.011 ns of skew, and at most 0.166 ns at the fast corner. Every
figure is within its limit.
