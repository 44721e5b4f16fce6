===================================================
Run 23: whole sign-off of release 2.0's candidate
===================================================

Run 22 had passed only the sign-off's layout checks on the recovered
design. This run took both levels through every check of the sign-off in
the project's build folder (THREADS=8, ``signoff run`` at ``-j 8``), and
through the project's own checks (``make own-checks``), on the commit
before the release commit. The partition ran as one whole sign-off with
``--record``. The top ran every check but DRC with ``--record``, and DRC in
a run of its own beside it. The release
run itself, from a fresh clone with ``make signoff RELEASE=1``, is still to
come.

What the whole sign-off found
=============================

The first whole run of the partition, on run 22's layout, failed two
checks that the layout checks of run 22 had not run:

- ``rtl`` could not read the RTL: the search's two in-flight slots, each
  written on its own gated clock, became a memory with two write clocks,
  which the sign-off's reader does not map (``$mem_v2`` in no Liberty
  file). Each slot is now a register in its generate block, with the same
  gate and cycles (commit a7464fc).
- ``structure`` found six constant outputs, ``sdg_data[50:48]`` and
  ``[7:5]``: the handover, sector and reserved bits, which the partition
  drives as 0 by the interface specification and which the recovery had
  left to tie cells. They are listed under ``[[allow]]`` with that reason.
  The top's ``crossings`` then read the same bits as asynchronous inputs,
  since the partition's timing view has no arc for them (24 crossings into
  ``hold_data``). They are listed as a crossing of their own (commit
  6976155).

Every other check of that run passed, DRC, LVS, gate-level simulation and
power included.

A fourth recovery step
======================

The new slot registers moved the placement, and the partition came to
570,386 um2, 986 um2 over the target of 569,400 um2, with 17,333 um2 of
clock tree against 14,394 um2 in run 22 (``make area-classes``). The same
table showed 730 tie cells (5,313 um2), each holding one constant test or
delay pin of a memory, since repair gives every constant pin its own tie.
Ties of one macro and polarity now merge into groups of at most eight pins
within 50 um, the cells' fanout limit, and their nets are held whole
against a new split (commit 90098a1). The partition keeps 116 ties
(842 um2) and the top 64 of 412.

Golden vectors
==============

Of the partition draw's four survivors, one could be caught by stimulus
that the lock leaves free: an inverted comparison in the CORDIC's seventh
iteration that shows only where y is exactly -1 there, at a small,
unnormalized cross product. The golden vectors now steer one gated beam of
sector 0 to such a pair, and ``tests/cases/gen_golden.py`` requires it
(commit d641647). The draw then catches 28 of 30 mutants and 19 of 20 in
control logic. The two survivors left cannot be reached through the ports
with the locked bench: bit 37 of a lane's imaginary accumulator inverted,
whose error cancels over exactly 32 accumulations, and the clock of a
shading row's gate inverted, which shows only when that row is written
while beams are formed, a case the bench has no test for.

Figures
=======

The table compares release 1.1's signed-off figures with this run's.

========================================= ==================== ====================
Figure                                    Release 1.1          Run 23
========================================= ==================== ====================
partition cell area (sign-off)            669,915 um2          563,208 um2 (-15.9%)
partition cells synthesized               33,433               28,085
partition synthesized area                537,463 um2          470,298 um2
partition placed logic cells              38,845               32,820
partition outline                         1,288.32 x 1,708.56  1,250.40 x 1,655.64
top outline                               5,443.20 x 2,721.60  5,261.76 x 2,630.88
partition setup / hold                    +1.361 / +0.094 ns   +0.879 / +0.037 ns
top setup / hold (partitions by views)    +1.451 / +0.085 ns   +0.878 / +0.119 ns
flat timing setup / hold                  +1.366 / +0.088 ns   +1.015 / +0.039 ns
top cell area (sign-off)                  154,137 um2          153,060 um2
partition power at the workload           30.6 mW              23.7 mW
design power at the workload              128.75 mW            100.96 mW
partition wire length                     1,774,460 um         1,612,038 um
IR drop VDD, partition / top              0.065% / 0.108%      0.044% / 0.083%
IR drop VSS, partition / top              0.042% / 0.084%      0.067% / 0.063%
scan chains, partition / top              12 / 56              12 / 56, 1,701 plain flops a partition
mutants, partition all / control          29 of 30, 19 of 20   28 of 30, 19 of 20
snapshot throughput                       2,087 cycles         2,087 cycles
========================================= ==================== ====================

The partition's routed area by class (``make area-classes``) is given
below beside run 22's.

================================== ========== ==========
Class                              run 22     run 23
================================== ========== ==========
combinational logic, synthesized   210,597    209,962
flip-flops, non-scan size          248,736    248,736
scan flops, extra over non-scan    49,003     49,003
clock gates                        3,794      3,794
clock tree buffers                 14,394     14,782
electrical repair buffers          4,066      5,019
timing repair buffers              21,675     21,510
logic rebuilt by timing repair     0          827
upsizing by repair, net            1,119      472
hold buffers and delay cells       9,226      8,038
tie cells                          5,313      842
antenna diodes                     174        223
total                              568,098    563,208
================================== ========== ==========

The partition's setup slack fell from +1.162 ns before the tie step to
+0.879 ns with it. The step changes only tie nets, so the difference comes
from the placement that follows it. The worst path now runs in the fit,
from its step register (``u_search.u_fit.step[2]``) to the M accumulator
(``m_accumulator[33]``), and passes with 9% of the period.

What did not run
================

The release run (``make signoff RELEASE=1`` from a fresh clone) has not
run on this candidate, so release 2.0 is not signed off. The top's DRC
(``signoff run --only drc``, with the kit's extra rules) had finished its
front-end, back-end and well decks, but one extra-rule deck was still
running after three hours and twenty minutes, so the top's DRC has no
verdict in this run. Its back-end deck's report holds 14,336
``metal1_pin_Offgrid`` markers, all over the memories of the four
partitions, where the partition's own DRC, which passed, holds none; the
sign-off's verdict on them is not known. The top's mutant
draw ran in a separate function run (28 of 30 and 17 of 20), not in this
run. Finding L1 stays open: no step after routing checks the queue stages that
hold repair left below its 0.05 ns margin. The partition's worst hold slack
is +0.037 ns, and flat timing gives +0.039 ns.
