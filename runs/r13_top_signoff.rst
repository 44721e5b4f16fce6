=====================================================
Run 13: sap_top signed off without the deck setting
=====================================================

The sign-off command ran every check on the top at commit 25ca1ff, which
differs from run 12 only by the removed deck setting, with 9 cores, in 54
minutes. The database, GDS and figures are those of run 12; runs/signoff.csv
was written again with the same values.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  drc          3 of 3 items passed, 3269 s
           note: black boxes, not checked inside: sap_sector (passed in
           build/signoff/sap_sector/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +1.504 ns, hold +0.096 ns, 3,853 cells of own logic, 128.9 mW for the
whole design at the workload. The kit's density rules were not run at
either level: no metal fill is drawn, and the configurations do not ask for
them.
