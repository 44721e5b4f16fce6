=====================================
Run 1: first synthesis of sap_sector
=====================================

The partition was synthesized at full size with ``LANES`` = 1 from commit
7001770, with registers kept by name and the slow-corner views of the current
memory release.

============================== ============ ==========
Figure                         Plan         Measured
============================== ============ ==========
cells                          19,000       33,201
registers                      not planned  5,530
standard-cell area             332,500 um2  534,811 um2
macro area (four SRAMs)        627,870 um2  627,870 um2
withdrawn 2048x64 instances    0            0
============================== ============ ==========

The plan's estimate of 19,000 cells is missed by 75%. Multipliers account
for most of it: the two lanes hold eight 16x16 multipliers (about 9,700
cells), the weight generator two more with the sine table (about 5,600), and
the search four for the cross product with its CORDIC and fit (about 10,400).
The search queue adds 1,985 flip-flops. The count stays within the
specification's ceiling of 38,000 cells and its synthesis bar of 1.5 times
that.

``LANES`` = 2 was synthesized once in a unit build and gave about 50,000
cells, over the ceiling, so ``LANES`` stays at 1. One snapshot then takes
2,082 cycles of the 2,560 in the unit bench and 2,035 in the top's workload.

The outline follows from the measured area at 53% utilization, keeping the
plan's aspect ratio:

.. code-block:: text

   (534,811 + 627,870) um2 / 0.53  =  2,193,738 um2
   width  = sqrt(2,193,738 * 1170 / 1550)  ->  1,286.88 um (site grid)
   height = 2,193,738 / width              ->  1,704.78 um (row grid)

The partition is therefore 10% larger on each side than the first floorplan's
1,170 x 1,550 um, and the top grows with it (run 4).
