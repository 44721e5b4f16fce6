=====================================================
Run 20: where the partition's cell area lies
=====================================================

Release 1.1's partition holds 669,915 um2 of routed standard cells (the
sign-off's ``cell_area_um2``, run 15), against 537,463 um2 in its
synthesized netlist. A cut of 15% is 100,487 um2, to at most 569,428 um2.
This run splits both figures, the synthesized one by unit and the routed
one by the origin of the cells, to set the order of that work.

The partition was rebuilt from commit b58b7d9, whose RTL, constraints and
flow are those of release 1.1 (9d7a71d), with ``build/`` linked to an empty
folder. ``make final BLOCK=sap_sector THREADS=9`` took 3 minutes 8 s, and
its GDS has the SHA-256 of release 1.0.1's manifest (``e381fb19...``), so
the layout is that of runs 15 to 19. The tables below were written by the
scripts of commit 7bbe8d5 from that build.

.. code-block:: text

   make final BLOCK=sap_sector THREADS=9
   signoff run signoff/sap_sector.toml --only placement --out build/signoff_area
   make size-units BLOCK=sap_sector THREADS=9
   make area-classes AREA_SIGNOFF=build/signoff_area/report.json
   make area-classes-fails size-units-fails

Every area is the LEF size of the cells, as the outline and the sign-off
take it. The Liberty areas in the synthesis report differ for
``sg13g2_a22oi_1`` and ``sg13g2_sdfrbpq_2``, so they are not used.

Area by unit at synthesis
=========================

``make size-units`` counts a synthesis that keeps each unit's borders. Its
total lies 0.16% above the flat netlist's, which sizes the outline
(``Outline: cells 537463 um2`` in the floorplan log). Units are listed by
area, and the share is of the hierarchical total.

========================= ========= ======== ========= ========== ======
Unit                      Instances Cells    Registers Area um2   Share
========================= ========= ======== ========= ========== ======
sap_zpc_search            1         11,256   1,025     148,144    27.5%
\ sap_zpc_cross           1         4,946    164       53,980
\ sap_zpc_fit             1         2,760    393       40,893
\ sap_zpc_cordic          1         2,021    227       29,430
\ sap_zpc_sums            1         1,263    169       18,661
sap_mac_lane              2         9,863    608       120,376    22.4%
sap_search_queue          1         2,188    1,985     100,677    18.7%
sap_weight_gen            1         5,577    787       82,864     15.4%
sap_detector              1         1,735    280       26,692     5.0%
sap_snapshot_buffer       1         670      395       21,702     4.0%
sap_series_store          1         460      197       11,806     2.2%
sap_sector_config         1         572      131       10,268     1.9%
sap_beam_sequencer        1         495      136       9,939      1.8%
sap_beam_table            1         117      0         980        0.2%
sap_reset_sync            1         2        2         98         0.0%
glue                      1         619      0         4,795      0.9%
total, hierarchical                 33,554   5,546     538,342
flat netlist                        33,433   5,546     537,463
========================= ========= ======== ========= ========== ======

Routed area by class
====================

``make area-classes`` reads the final DEF and the synthesized netlist and
puts every instance in exactly one class, by its master and by the name
that synthesis or a repair step gave it. An instance of no class, or of two,
fails the run. Synthesized logic, flip-flops and clock gates count at their
synthesized size. The scan flops' extra area over ``sg13g2_dfrbpq_*`` and
the net area of resizing are rows of their own, whose instances (in
parentheses) are counted in the rows above them. The resizing row holds
every synthesized instance whose master changed beyond the scan swap, 335 up (+1,080 um2) and 19
down (-53 um2), by timing and electrical repair alike. Delay cells count as
hold cells under any name, since hold repair turned 129 port, slew,
capacitance and timing buffers into delay cells.

================================== ========= ========== ======
Class                              Instances Area um2   Share
================================== ========= ========== ======
combinational logic, synthesized   25,629    245,692    36.7%
flip-flops, non-scan size          5,546     271,708    40.6%
scan flops, extra over non-scan    \(5,546)  80,501     12.0%
clock gates                        65        2,005      0.3%
clock tree buffers                 1,297     21,934     3.3%
electrical repair buffers          472       3,620      0.5%
timing repair buffers              4,380     29,132     4.3%
logic rebuilt by timing repair     228       2,221      0.3%
upsizing by repair, net            \(354)    1,027      0.2%
hold buffers and delay cells       497       6,590      1.0%
tie cells                          731       5,305      0.8%
antenna diodes                     33        180        0.0%
total                              38,878    669,915
fill and decap, not counted        80,291    865,041
macros, not counted                4         627,870
================================== ========= ========== ======

The partition has no tap cells, since the kit needs none. The layout removed
2,192 synthesized instances (18,051 um2), 1,980 of them buffers and
inverters that repair replaced with its own.

The sign-off's ``cell_area_um2`` is the area of every instance that is not a
macro, fill, decap or tap cell, so antenna diodes are in it (``signoff help
layout``, placement). The placement check alone, run on this layout, gave
the figures below, and ``area-classes`` compares its total with them:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 21 s
   figures: die_area_um2=2.2012e+06 core_area_um2=2.1914e+06 cell_area_um2=6.6991e+05
     "placed_cells": 38878,
     "cell_area_um2": 669914.5824,
   sign-off: 38878 cells of 669914.58 um2, equal to the total

Where a recovery can come from
==============================

Flip-flops dominate. Each of the 5,546 registers costs 49.0 um2 as
synthesized, 14.5 um2 more as a scan flop and about 4.0 um2 of clock tree,
67.5 um2 in all, and together they hold 374,143 um2 (55.8%). The scan
flops' extra area and the clock tree stay with every flop that is kept, so
the cut of 100,487 um2 equals about 1,490 registers removed, 27% of them.
The search queue alone has 1,985 registers, which come to about 134,000 um2
routed. Combinational logic is 245,692 um2 (36.7%), mostly the multipliers
of the MAC lanes, the cross product and the weight generator, so the same
cut from logic alone would take 41% of it.

The layout adds 132,452 um2 to the synthesized netlist. The scan flops
(80,501 um2) and the clock tree (21,934 um2) are most of it. Repair adds
42,590 um2 of buffers, delay cells, rebuilt logic and larger cells and
removes 18,051 um2 of synthesized cells, mostly buffers, a net of 24,539 um2, and the tie
cells add 5,298 um2 (one for each tied memory pin). Even all of this is
under a third of the cut, so the recovery must come mainly from registers
and arithmetic in the RTL, and the flow's share is at most about 30,000 um2.

Not checked
===========

The placed netlist (3_place.v) was not read, since the scan swap and each
repair step can be told apart by master and name in the final DEF. The
classes by name follow the names that the layout tool gives today, and a
new name fails the run rather than falling into a class. The resizing row
can't separate timing from electrical repair. The per-register cost takes
the whole clock tree as the registers', although it also clocks 65 clock
gates and four memories. ``make area-classes-fails`` and ``make
size-units-fails`` failed each bad input with exit 1 (an instance of no
class, a cell of unknown size in the DEF, the unit report and the flat
netlist, and a sign-off figure off the total), and passed the small case.
