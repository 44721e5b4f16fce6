======================================
Run 7: first whole sign-off of sap_top
======================================

The sign-off command ran every check on the top of run 4, rebuilt on the
partition of run 6, with 8 cores. Every check that finished passed except
``crossings``.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
         fail reset/core_rst_n: core_rst_n reaches u_sector0.core_rst_n,
         which is no flip-flop, ... and 1 more
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed

Diagnosis: the reset scheme requires the raw reset to reach only
synchronizer chains, and the top passes ``core_rst_n`` unregistered to the
partitions' reset pins, as the plan requires. Each partition releases it
through its own synchronizer, which the partition's sign-off checks.

Fix: a crossing entry for ``core_rst_n`` into the four partition pins, ahead
of the reset entry, with that reason. A crossings run alone then passed 7 of
7 items. The main DRC deck found no marker in this run; the extra rules were
still running when the design changed (run 8), so their result was not
taken.
