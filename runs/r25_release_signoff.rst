=======================================
Run 25: release 2.0 at the release bars
=======================================

The commit 699f2a5 (VERSION 2.0, runs/signoff.csv from run 24) was cloned
afresh with ``build/`` linked to an empty folder, and ``make signoff
RELEASE=1 THREADS=8`` rebuilt both levels, ran the bank branch check, its
failing case and the hold into every SRAM input, ran ``signoff run
--release`` on ``sap_sector`` and ``sap_top`` with the record check against
runs/signoff.csv, and then ran every own check. It ended with exit 0 after
12,372 s (206 minutes). No row stands in a pending list at either level.

The clone stood in a folder where the sign-off finds no locked files, so
its ``lock`` check had nothing to compare and printed N/A at both levels.
``signoff lock`` on the same commit in the project's checkout passed
(``LOCK PASS``: 0 of 4 locked files missing or changed, 0 pending rows off
the locked list).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1144 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1796 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 7947 s
           note: black boxes, not checked inside: sap_sector (passed in build/signoff/sap_sector/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   make signoff RELEASE=1 exit 0, wall 12372 s


The final DEF and GDS of both levels have the SHA-256 of run 24's build
(partition DEF ``703bd0b3...``, top DEF ``9a84f531...``), so run 24's
figures stand for this run, and the record check found every figure within
its 2%. The top's DRC ran the kit's extra rules (its own logic has 3,893
cells) and took 7,947 s; the partition's, at over 10,000 cells, leaves them
out at the release bars, and they passed on the same GDS in run 24.

Mutants at the release bars
===========================

The partition's draw caught 28 of 30 and 19 of 20, with the survivors of
run 24 (13 and 14 of the full draw, 107 of the control draw). The top's
draw caught 28 of 30 and 18 of 20: the full draw's survivors 11 and 19 and
the control draw's 95 change only memory enables, which ``make
memory-enables`` fails; the control draw's 101 (the beam table's snoop of
configuration writes held off) needs a locked-bench test; 104 (the
step-ready flag raised a cycle early) was reported equivalent.

Own checks
==========

Every own check passed on both levels, each failing case failing as it
should:

.. code-block:: text

   PASS scan shift: 12 chains hold all 5077 flip-flops
   PASS scan shift: 56 chains hold all 21719 flip-flops
   PASS four-state: 17358 core and 4215 register cycles without unknown control outputs
   PASS antenna-strict: 0 markers in sap_top
   PASS every stage of the series read has a timed path
   PASS sap_sector: 12 chains over 5077 flops (5077 of its own, 1701 plain), lengths 384 to 469
   PASS sap_top: 56 chains over 21719 flops (1411 of its own, 6804 plain), lengths 86 to 469
   PASS hand-off SDC of sap_sector: 2 modes at 3 corners within 1 ps, 55 s
   PASS hand-off SDC of sap_top: 2 modes at 3 corners within 1 ps, 20 s
   PASS 32 files that must be equal are equal
   PASS 32 files that differ have a reason

The series latency and memory enables held all twelve bench runs (every
series read at cycle 4, the enables of the 18 memories as scheduled).
``make handoff-repeat`` gave all 32 hand-off files the same bytes, and
``make handoff-compare`` found each of the 32 files different from release
1.1 with its reason from doc/handoff/changes-2.0.txt. The run's hand-off
manifest equals doc/handoff/manifest.txt, written from run 24's build.

Not run
=======

The kit's density rules, as at every release: no metal fill is drawn. The
kit's extra DRC rules at the partition, which has over 10,000 cells (they
passed on the same GDS in run 24). The lock comparison, as said above, ran
separately on the same commit.
