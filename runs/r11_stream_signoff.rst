============================================================
Run 11: GDS without time stamps, sap_sector signed off again
============================================================

Failing run
-----------

A whole sign-off of the top at commit 2de6c50 stopped in lvs after nine
minutes:

.. code-block:: text

   ERROR lvs          11 of 12 items passed
           error inside/sap_sector: nothing shows that this macro is clean: give
           its SPICE as netlist, or give its gds and sign that off first

The partition's database had not changed (its DEF had the same SHA-256 as
in run 9), but a make call before the run had streamed its GDS again, and
the stock stream script writes the time into the file. The new GDS therefore
differed in its bytes from the one that run 9 signed off, and the top's
sign-off found no passing run for it. The top run was stopped there.

Fix
---

Both levels are now streamed by flow/common/stream.py (the top's merge
script, moved to the common folder), which writes the GDS without time
stamps, behind a content stamp of the DEF, the memories' GDS and the script.
Streaming each level twice from one database gave the same SHA-256 both
times (partition 145c2bc6..., top f34863d0...). Commit 657ee6f.

Partition sign-off
------------------

The sign-off command then ran every check on the partition at commit
657ee6f, with 9 cores, in 21 minutes, and recorded its figures in
runs/signoff.csv. They equal run 9's: setup +1.366 ns, hold +0.011 ns,
33,433 cells, 668,719 um2, 30.6 mW.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1239 s
   PASS  mutants      2 of 2 items passed, 887 s
   SIGNOFF PASS sap_sector: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

Strict antenna check
--------------------

``make antenna-strict`` (commit 5b8e622) ran the strict copy of the kit's
antenna deck on the merged top GDS f34863d0... in 15 minutes: 0 markers. On
its failing case (``make antenna-strict-fails``) the same script reports
Ant.b_Metal1 and the layers above, where the kit's own deck reports
nothing.
