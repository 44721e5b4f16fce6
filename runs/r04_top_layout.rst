================================
Run 4: sap_top placed and routed
================================

The top was built on the partition's abstract (LEF and one Liberty view per
corner, each written in a session of its own) from the routed partition of
run 3.

The die follows from the partition outline:

.. code-block:: text

   width  = 20 + 4 x 1,286.88 + 3 x 29.76 + 20           = 5,276.80 um
   height = (37.80 + 1,704.78 + 60) / (2/3)                = 2,703.87 um
   snapped to rows and sites at 2:1                        = 5,412.96 x 2,706.48 um
   keep-out (northeast, 1/5 x 1/3)                         from (4,330.08, 1,803.06)

===================================== ==============
Figure                                Measured
===================================== ==============
top's own cells, synthesized          3,867
top's own cells, placed               6,418
channels between partitions           29.76 um
utilization (cells and macros/core)   62.1%
scan chains of the top's own flops    7 on core_clk (187, 188), 1 on reg_clk (86)
setup slack, placed (slow, func)      +2.08 ns
setup slack, routed                   +1.89 ns
router violations                     0
===================================== ==============

The worst placed paths run from the sounding store's data outputs (5.47 ns
clock-to-output at the slow corner) to the stream formatter's output
register. All 264 sector pins lie directly below their partition pins, and
every strobe and stream port is within 65 um of its register.
