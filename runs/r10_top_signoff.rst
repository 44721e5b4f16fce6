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
drc). Flat timing with the partitions' netlists and parasitics gives
+1.372 ns setup and +0.037 ns hold (make flat-timing).

Correction: this record first gave +2.012 ns as the setup slack and
+0.736 ns as the hold slack. Those were the slow corner's recovery slack and
the fast corner's removal slack of the slack check's items. Run 12, on the
same database, gives setup +1.504 ns and hold +0.096 ns; this run's report
was not kept, so its own figures are not known.

The run was still in the DRC deck when the work stopped, so the top had no
verdict from it. Its last part (the latch-up rules LU.c and LU.c1) ended
with no marker after 68 minutes, just before the stop, but the command
wrote no verdict.
