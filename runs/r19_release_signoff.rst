==========================================
Run 19: release 1.1 at the release bars
==========================================

The release commit 9d7a71d, which sets VERSION to 1.1, was cloned afresh
with ``build/`` linked to an empty folder, and ``make signoff RELEASE=1
THREADS=9`` rebuilt the partition and the released top, held them to release
1.0.1's manifest, made the handover ECO, ran ``signoff run --release`` on
``sap_sector`` and ``sap_top_eco``, with the record check against
runs/signoff.csv, and then ran the own checks on the partition and the ECO'd
top. It ended with exit 0 after 14,548 s (242 minutes). No row
stands in a pending list at either level.

.. code-block:: text

   sap_sector.gds             47482434   47482434  equal
   sap_sector.lef               153223     153223  equal
   sap_top.gds                76519538   76519538  equal
   PASS 3 files that must be equal are equal
   PASS  drc          3 of 3 items passed, 1175 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 209 s
           note: placement: frozen.except allows 283 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  drc          3 of 3 items passed, 10206 s
   PASS  lvs          11 of 11 items passed, 1392 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_top_eco: 32 passed; not applicable: rebuilt, faults
   make signoff RELEASE=1 exit 0, wall 14548 s

The top's DRC ran the kit's extra rules (its own logic has 3,875 cells) and
found nothing; one of them ran alone on one core for most of the 10,206 s,
as in run 17. Every DRC report of the run held no item.

Figures
=======

================================ ================= ================================
Figure                           sap_top_eco       Source in the run
================================ ================= ================================
setup, slow, func                +1.451 ns         sign-off figures
hold, fast, func                 +0.085 ns         sign-off figures
setup, slow, shift               +7.597 ns         sign-off excerpt
power at the workload, whole     128.75 mW         sign-off figures
static drop, VDD and VSS         0.108% and 0.084% sign-off excerpt
cells added, removed             315, 283          frozen figures
cells resized, moved             0, 0              frozen figures
nets rerouted                    852               frozen figures
top's logic cells, synthesized   3,875             sign-off figures
top's placed logic cells         7,938             make figures
all levels, logic cells          163,318           make figures
core_clk at port registers, slow 2.502 to 2.566 ns make figures
flat timing, setup slow          +1.366 ns         make flat-timing
flat timing, hold fast           +0.088 ns         make flat-timing
================================ ================= ================================

The partition's figures are those of runs 15 to 17, since its layout has the
same bytes: setup +1.361 ns, hold +0.094 ns, 30.61 mW. The ECO'd top's
slacks, cells and power equal run 18's, and the ECO's GDS and DEF in the
release build had the same SHA-256 as those of the separate build of run 18.

Own checks
==========

Every own check passed on the partition and the ECO'd top, each failing
case failing as it should:

.. code-block:: text

   PASS scan shift: 56 chains hold all 23595 flip-flops
   PASS four-state: 17358 core and 4215 register cycles without unknown control outputs
   PASS antenna-strict: 0 markers in sap_top
   PASS every stage of the series read has a timed path
   PASS hand-off SDC of sap_sector: 2 modes at 3 corners within 1 ps, 72 s
   PASS hand-off SDC of sap_top: 2 modes at 3 corners within 1 ps, 21 s
   PASS 32 files that must be equal are equal
   PASS 3 files that must be equal are equal
   PASS 16 files that differ have a reason

The series latency and memory enables held all twelve bench runs of the
patched bench (every series read at cycle 4, the enables of the 18 memories
as scheduled). ``make handoff-repeat`` gave all 32 hand-off files the same
bytes, and ``make handoff-compare`` found the partition's 16 files equal to
release 1.0.1's and each of the top's 16 files different with its reason
from doc/handoff/changes-1.1.txt. ``make handoff-record`` then wrote
doc/handoff/manifest.txt and the chain tables from this run's hand-off.

Not run
=======

The kit's density rules, as at every release: no metal fill is drawn. The
kit's extra DRC rules at the partition, which has over 10,000 cells (they
passed on the same GDS in run 15).
