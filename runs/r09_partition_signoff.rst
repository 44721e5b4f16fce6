=======================================
Run 9: sap_sector signed off
=======================================

The sign-off command ran every check on the partition of run 8 at commit
5add82f, with 12 cores, in 26 minutes, and recorded its figures in
runs/signoff.csv.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS sap_sector: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

================================== ============ ============
Figure                             Run 5        Run 9
================================== ============ ============
setup slack                        +1.318 ns    +1.366 ns
hold slack                         +0.059 ns    +0.011 ns
cells, synthesized                 33,197       33,433
cell area                          663,140 um2  668,719 um2
power at the workload              30.0 mW      30.6 mW
static IR drop                     passes       0.067%
clock skew                         not read     0.241 ns
mutant survivors                   2            2
================================== ============ ============

Hold fell to 11 ps with the bank branches of run 6, whose tighter main tree
added about 100 hold buffers; it is met at every corner. The two surviving
mutants change no port and are described in the Design Specification,
Verification.
