=======================================
Run 3: sap_sector from floorplan to GDS
=======================================

The partition was taken from the synthesized netlist of run 1 (with the fix
of run 2) through floorplan, scan swap, grid, global placement, stitching of
12 chains, detailed placement, clock tree, routing and GDS, with 5 threads.

===================================== ==============
Figure                                Measured
===================================== ==============
outline                               1,286.88 x 1,704.78 um
utilization at floorplan              53.0%
utilization after placement           58%
scan chains                           12, of 460 and 461 flops
setup slack, placed (slow, func)      +1.394 ns
setup slack, after the clock tree     +1.364 ns
setup slack, routed                   +1.329 ns
total negative slack                  0
router violations                     0
===================================== ==============

The three worst placed paths, at the slow corner with ideal clocks:

.. code-block:: text

   +1.394 ns  g_beam[0].u_lane_a.k1_low[0]   -> u_lane_a.accumulator_re[37]
   +1.400 ns  u_search.u_cordic.y1[16]       -> u_search.u_cordic.x3[16]
   +1.410 ns  u_sequencer.token_first[4]     -> u_lane_b.accumulator_im[37]

Global routing left small overflows (usage 21 on a capacity of 19 in a few
horizontal tiles near the series banks' channel), which detailed routing
cleared. Each bank's clock pin and its output registers are not yet forced
onto one clock-tree branch (review finding R10); the bank-to-register path
keeps about 1.4 ns of slack without it. This is listed as open.
