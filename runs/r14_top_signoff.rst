====================================================
Run 14: sap_top signed off on the final flow scripts
====================================================

Commits 2169413 and 07e9dfa merged the top's scan-stitch script into the
common one and the abstract's and hand-off's view loading into one
procedure. Both levels rebuilt after each gave DEF, GDS, netlists, partition
views and hand-off files with the same SHA-256 as those signed off in runs
11 and 13. The sign-off command then ran every check on the top at commit
07e9dfa, with 9 cores, in 60 minutes, and wrote runs/signoff.csv with the
same values as run 13.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  drc          3 of 3 items passed, 3578 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +1.504 ns, hold +0.096 ns, 3,853 cells of own logic, 128.9 mW for the
whole design at the workload. CI (make ci, 16 checks) passed 16 of 16 on a
clean clone of the same commit with an empty HOME.
