=========================================
Run 10: whole sign-off of sap_top
=========================================

The sign-off command ran every check on the top at commit 34b0acb, built on
the signed-off partition of run 9, with 9 cores. Its crossings entry for the
partitions' reset pins (run 7) and the deck setting without the kit's extra
rules were in place.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   drc                not finished: one of its eight parts still running
                      after 60 minutes, the other seven with no marker

Every other check of the run passed as well (29 lines of PASS or N/A before
drc). Setup slack is +2.012 ns at the slow corner and hold +0.736 ns at the
fast corner, with the partitions timed by their Liberty views. Flat timing
with the partitions' netlists and parasitics gives +1.372 ns setup and
+0.037 ns hold (make flat-timing).

The run was still in the DRC deck when the work stopped, so the top has no
verdict and is not signed off. The next step is to let ``make signoff`` run
its DRC to the end; nothing else of this run is open.
