====================================
Run 5: whole sign-off of sap_sector
====================================

The sign-off command ran every check on the partition of run 3 (commit
e9ac4ae's flow on the RTL of commit 7001770), with 6 cores, in 23 minutes.
Every check passed except ``record``, which has no row yet.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   ERROR record       runs/signoff.csv has no row for sap_sector
   figures: setup_slack_ns=1.3181 hold_slack_ns=0.058571 power_mw=30.045
            synth_cells=33197 cell_area_um2=6.6314e+05 die_area_um2=2.1938e+06

The ``rtl`` check proved 17,124 of 17,694 compare points and left 570, in the
lanes' accumulators, to 20,000 random cycles. IR drop was taken with the
supplies fed over the partition's 17 TopMetal1 pin shapes of each net, which
is how the top feeds it. Two mutants survived (a CORDIC comparison that
differs only when y is exactly 0, and the saturation of the empty-ping
count), and each is being answered by a better test.

Not yet done: the run with ``--record``, and the bank clock branch of review
finding R10, which changes the clock tree and needs this run again.
