=================================================
Run 18: handover ECO on the released top
=================================================

Release 1.0.1 ranked each overlapping pair of edge beams by quality alone,
so a beam without a good fit beside a good fit of quality 0 kept the handover
flag on the good fit (design review H1). Release 1.1 ranks by fit_ok first
and quality second. The change was made as a functional ECO on the released
top's routed database: rtl/, tb/ and the model stay as release 1.0.1 has them,
and the patches in eco/ are applied by make to a copy under
``build/sap_top_eco/src``. The partitions are not touched.

The figures below come from the build of commit 1fd6b2c at THREADS=9 in the
project's build folder, with the partial sign-off runs named in each table.

Patch and cones
===============

eco/rtl.patch gives ``sap_handover`` an input ``write_fit``, which
``sap_top`` drives from ``write_data[51]``. Each pair's left and right
capture gates load it beside the quality into a new register, and the
comparison becomes ``{left_fit, left_quality} < {right_fit, right_quality}``.

The top's synthesis was run on the patched RTL (27 s) and
``scripts/eco_cones.py`` compared that netlist with the released one. A
register is copied when it is new or when its inputs read a new register:
the 12 ``*_fit`` registers and the 6 ``u_handover.lower_left`` registers.
Eleven registers of ``u_sounding_store`` read other nets than before,
because synthesis restructured logic that the patch does not touch. They
were left as they are in the database, and the equivalence check of the
final netlist against the patched synthesis proves them.

=================================== ======= ====== =====================================
Cone                                Cells   Regs   Note
=================================== ======= ====== =====================================
old comparators, released netlist   283     6      removed from the database
new comparators, patched netlist    301     6      a221oi 40, inv 114, nor2 63, other 84
fit_ok capture                      0       12     D from write_data[51], clock from the gates
fanout buffers                      2       0      12 new loads of write_data[51]
=================================== ======= ====== =====================================

The ECO stage
=============

``make eco-top`` builds the released top (or finds it built), and holds its
GDS and the partition's GDS and LEF to release 1.0.1's manifest:

.. code-block:: text

   sap_sector.gds             47482434   47482434  equal
   sap_sector.lef               153223     153223  equal
   sap_top.gds                76519538   76519538  equal
   PASS 3 files that must be equal are equal

flow/sap_top_eco/edit.tcl then opens ``build/sap_top/6_final.odb`` and, in one
incremental global routing session, removes the old comparators, adds the
new cones, gives the new loads of ``write_data[51]`` two buffers, places every
new cell on free sites near its neighbours (fillers give way only where no
free run lies within 20 um; 161 were removed and the gaps refilled), clocks
each new register from a leaf of its own gate that has room (three went on the
gate's own net, whose leaves were full), ties its reset to a tie-high net
with room and its scan enable to an enable net with room, and stitches it
ahead of the nearest scan flop. The 543 nets on new cells or read by removed
cells lose their wires and are routed again. The detailed router ended with
0 violations. The whole ECO, from the patched sources to GDS, takes about a
minute.

Sign-off figures
================

The sign-off's frozen check compares the ECO'd DEF with the released one.
From ``signoff run signoff/sap_top_eco.toml --only ... --record`` (all
checks but DRC and LVS):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 93 s
           note: placement: frozen.except allows 283 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        45 of 45 items passed, 338 s
   PASS  goals        7 of 7 items passed, 0 s

=================== ======== ============ =====================================================
Figure              Found    Goal         Derivation
=================== ======== ============ =====================================================
cells_added         315      at most 346  301 cone cells, 12 registers, 2 fanout buffers, no
                                          scan, clock, tie or repair cell; 10% margin
cells_removed       283      at most 297  the old cones; 5% margin
cells_resized       0        not bound
cells_moved         0        at most 0
nets_rerouted       852      at most 1020 543 touched nets and 309 neighbours that the router
                                          moved in the trial route; 20% margin
=================== ======== ============ =====================================================

A second build of the same commit, on a machine with an empty build folder
(``make final BLOCK=sap_sector``, ``make abstract``, ``make eco-top`` at
THREADS=9), held the base top's and the partition's files to release
1.0.1's manifest again, and after the partition's whole sign-off (SIGNOFF
PASS, setup +1.3611 ns, hold +0.0937 ns, 30.611 mW) the ECO'd top's power,
drop, LVS and levels were run with ``--record``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 350 s
           note: each sap_sector counts with the 30.61 mW of its own run
   PASS  ir           2 of 2 items passed, 537 s
   PASS  lvs          11 of 11 items passed, 809 s
           note: black boxes, not checked inside: sap_sector (passed in build/signoff/sap_sector/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=128.75

The goals were set from the first complete ECO (the trial) before the
release run. The table gives timing and power before and after the ECO.

======================================== ================= =================
Figure                                   Release 1.0.1     Release 1.1
======================================== ================= =================
top setup, slow (partitions by views)    +1.456 ns         +1.451 ns
top hold, fast                           +0.083 ns         +0.085 ns
flat timing setup, slow                  +1.366 ns         +1.366 ns
flat timing hold, fast                   +0.088 ns         +0.088 ns
power at the workload, whole design      128.75 mW         128.75 mW (128.747)
top's logic cells (synthesis)            3,845             3,875
top's placed logic cells                 7,906             7,938
======================================== ================= =================

The worst paths of the top and of flat timing lie outside the ECO's cones,
so their slacks do not move.

Scan chains
===========

The 12 new registers join the two chains of the top that pass the handover
registers. No other chain changes:

===== ============= ===========
Chain Release 1.0.1 Release 1.1
===== ============= ===========
53    188           196
54    188           192
===== ============= ===========

``make scan-shift`` shifts through all 56 chains of the ECO'd netlist
(23,595 flip-flops, 12 more than before) and passes.

Picture
=======

The picture of the ECO's 315 cells in green among
the top's logic around the handover registers (``make eco-picture``) is
in the tree of release 1.1 (commit 9d7a71d), doc/figures/sap_top_eco_region.png.

What failed on the way
======================

- The first comparison of the two synthesized netlists hashed each cone's
  structure and found 474 registers changed. Synthesis had restructured
  logic far from the patch. Comparing the nets that each cone reads cut this
  to 29, and the rule above (new registers and their readers) to 18.
- The first sweep of the old cones failed on a net that it had already
  destroyed, reached again through a second input. Nets are now looked up
  by name.
- The first complete ECO failed the electrical check: ``write_data[51]``
  drove 14 loads against the fanout limit of 8. The two buffers mend it.
- The LVS of the ECO'd top, run alone, failed its check of the partition
  inside it because no sign-off of the partition lay in the build folder.
  The first recorded power, 6.30 mW, left the partitions out for the same
  reason. Both were run again after the partition's own sign-off, as above,
  and the power row of runs/signoff.csv now holds 128.747 mW.

Not checked
===========

The whole sign-off of the ECO'd top at the release bars is the release run
of 1.1 (run 19). The density rules are not run, as at release 1.0.1.
