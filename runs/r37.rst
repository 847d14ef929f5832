r37: the ECO stage again on r36's base (failed)
===============================================

Run r37 is ``make release RUN=r37`` at commit b5e4da0 in run r36's clone,
after a fast-forward from feca336. Commit b5e4da0 changes only
flow/eco.tcl, so ``make finish`` found the base of r36 up to date (it
merged the GDS again) and the run started at the timing ECO stage, 15:16 to
16:07, at the flow's twelve threads. Its base is r36's, whose clock tree
fails the project's limits (runs/r36.rst), so the run could not have been
signed off; it was left to run for what the ECO stage would show.

The ECO stage
-------------

The repairs passed the place where r36 stopped: worst slack on the
extracted wires went from -0.222 to +0.117 ns (setup) and +0.150 ns
(hold), and on the global routes after the second repair +0.494 and
+0.150 ns. The antenna rounds after detailed routing then found 131, 7, 1,
1, 1, 1 and 1 violating nets, and the stage stopped::

    Error: eco.tcl, 392 eco: antenna violations left after 6 repair rounds

Sign-off, the own checks and the hand-off did not run.

Diagnosis
---------

A second run of the same ECO stage in that clone (variant ``dbg2``,
outside the run, with a report and a database written before the error)
gave the same rounds and the violating pin::

    Net: u_rsdec.u_key_equation.g_element\[4\].u_theta_mul.b\[4\]
      Pin:   u_cnt_rx.count_q\[30\]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
        Layer: Metal2
          Cumulative area ratio:  684.24
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

At Metal3 the same pin's required ratio was 241,848, so the diodes that each
round added were joined to the net on Metal3, above the violating Metal2.
The scan input sees about 770 um of Metal2 (154.7 um2 over its 0.2262 um2
of gate). Run r35's last net was of the same kind (a scan input, on Metal2).

On that database, an ``sg13g2_buf_16`` beside the pin on a net of its own,
the old net's wires removed and the two nets routed again (a test script
outside the flow) left no antenna violation. Commit 6b806e4 makes that the
stage's step after six rounds (flow/antenna_buffers.tcl), with up to two
rounds after it.
