=====================================================
Run 21: floorplans of both levels at smaller outlines
=====================================================

The partition's outline follows its synthesized cell area at 53% starting
utilization, so every step of area recovery gives both levels a new
floorplan. Before any area change, the partition's netlist of release 1.1
was floorplanned, gridded and placed at outlines sized from 0% to 25% less
cell area (``make outline-trial OUTLINE_SCALE=S THREADS=4``), and the top
was floorplanned, gridded and placed on each partition's abstract, with the
scripts of commit c4ac815.

Cause and fix
=============

The partition's TopMetal1 straps stood at a fixed pitch of 75.6 um from an
offset of 18 um, the first one VSS. At widths from about 1,229 to 1,267 um
that gave one VSS strap more than VDD straps (17 VSS and 16 VDD at
1,242.72 um, a 15% cut at synthesis), and the top's grid, which joins the
partitions' straps in pairs, stopped at its grid stage:

.. code-block:: text

   grid: u_sector0 has TopMetal1 supply pins ... expected in pairs

The grid now lays down the number of whole VSS and VDD pairs that fit the
width, at the same pitch and offset (commit 614ab0e). At release 1.1's
width this is the same 17 pairs, and the partition's databases and both
levels' placed DEF kept their bytes. The CI floorplan check now holds both
levels, strap pairs included (commit 6c67e29), with a failing case for each.

Trials
======

The table gives each trial's outline, strap pairs, the top's die, channels
and keep-out, and the worst setup slack after placement. The last row is
the widest outline at which a seventeenth pair just fits.

=========== ===================== ====== =================== ======== ===================== ================= ==============
Cell area   Partition um          Pairs  Die um              Channels Keep-out w x h um     WNS top / part.   Checks
=========== ===================== ====== =================== ======== ===================== ================= ==============
release 1.1 1,288.32 x 1,708.56   17     5,443.20 x 2,721.60 29.76    1,088.64 x 907.20     +1.689 / +1.369   pass
8% less     1,264.32 x 1,674.54   16     5,322.24 x 2,661.12 29.76    1,064.64 x 888.30     +1.875 / +1.050   pass
about 7%    1,267.20 x 1,678.32   17     5,352.48 x 2,676.24 29.76    1,070.88 x 892.08     +1.736 / +1.285   pass
15% less    1,242.72 x 1,648.08   16     5,261.76 x 2,630.88 29.76    1,052.64 x 876.96     +2.055 / +1.394   pass
20% less    1,227.36 x 1,625.40   16     5,171.04 x 2,585.52 29.76    1,034.40 x 861.84     +1.445 / +1.368   pass
25% less    1,211.52 x 1,606.50   16     5,140.80 x 2,570.40 29.76    1,028.16 x 858.06     +1.428 / +1.366   pass
=========== ===================== ====== =================== ======== ===================== ================= ==============

At 15% less cell area the grid of release 1.1 stopped the top at its grid
stage, and the new grid placed it. No other script failed or drew a bad
floorplan at any size: every die is 2:1, the channels are 29.76 um, the
keep-out is a fifth of the width by a third of the height at the northeast
corner, and the partitions and their corridor stay below it.

Not checked
===========

The trials ran to placement only, with the same netlist at a higher
utilization, so their slacks say nothing of the recovered netlist. With the
offset fixed at 18 um the easternmost strap can stand up to about 75 um from
the partition's east edge; IR drop was not run at the trial widths.
