=========================================
Run 16: release 1.0 at the release bars
=========================================

The release commit 709a2ce, which sets VERSION to 1.0, was cloned afresh
with ``build/`` linked to an empty folder, and ``make signoff RELEASE=1
THREADS=9`` rebuilt both levels, ran ``signoff run --release`` on each, with
the record check against runs/signoff.csv, and then ran the own checks. It
ended with exit 0 after 6,600 s (110 minutes). No row stands in a pending
list at either level.

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  drc          3 of 3 items passed, 563 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4436 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff RELEASE=1 exit 0, wall 6600 s

The figures are those of run 15, since the rebuilt layouts are the same:
partition setup +1.361 ns and hold +0.094 ns, top setup +1.456 ns and hold
+0.083 ns, 128.75 mW for the whole design, die areas of 2,201,172 and
14,814,213 um2. The own checks passed as in run 15, each failing case failing
as it should.

At the release bars the kit's extra DRC rules are left out of the
partition's run, which has over 10,000 cells. They ran and passed on the
same partition GDS in run 15. The top's DRC ran them (its own logic has
3,845 cells) and passed. The kit's density rules were run at neither level,
since no metal fill is drawn, and are left to the chip.
