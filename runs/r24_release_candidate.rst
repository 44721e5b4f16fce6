==================================================================
Run 24: release 2.0's first release run and the repaired candidate
==================================================================

The release run's first attempt
===============================

A fresh clone of the release commit 44e5cfa with ``build/`` linked to an
empty folder ran ``make signoff RELEASE=1 THREADS=8``. It rebuilt the
partition with the bytes of run 23 (the final DEF's SHA-256 equal) and
stopped after 138 s at ``make check-bank-branch``, before any sign-off
check, with exit 2:

.. code-block:: text

   bank   sinks  branch root                  cells others  A_CLK-reg slow    A_CLK-reg fast      setup
   bank0     65  bank0_clock_root6195            18      0  -0.077 .. -0.045  -0.039 .. -0.021   +1.437
   bank1     65  clkbuf_leaf_1_core_clk          32      0  -0.080 .. -0.033  -0.034 .. -0.013   +1.398
   FAIL bank0: A_CLK lies -0.077 to -0.045 ns from its registers at the slow corner, at most 0.040 allowed
   FAIL bank1: A_CLK lies -0.080 to -0.033 ns from its registers at the slow corner, at most 0.040 allowed

The second recovery step (commit c2570d6) gave the partition's tree leaves
of ``sg13g2_buf_2`` spanning up to 100 um, and the series banks' branches
took the same leaves. Runs 22 and 23 ran the sign-off and the own checks
but not the steps that ``make signoff`` runs between the partition's build
and its sign-off (the bank branch check, its failing case and the hold
into every SRAM input), so the change went unseen until the release run.

Repairs
=======

Bank branches (commit 9167e90). The branches now take leaves of their own,
``sg13g2_buf_4`` within 60 um as before c2570d6, and the main tree keeps its
``sg13g2_buf_2`` leaves. ``make check-bank-branch`` then passes:

.. code-block:: text

   bank   sinks  branch root                  cells others  A_CLK-reg slow    A_CLK-reg fast      setup
   bank0     65  bank0_clock_root6195            38      0  -0.003 .. +0.019  -0.003 .. +0.005   +1.347
   bank1     65  clkbuf_5_4__f_core_clk          23      0  -0.012 .. -0.001  -0.007 .. -0.002   +1.376
   PASS bank branches

Queue stage hold, design review L1 (commits 57f0b34 and 062700e). After the
detailed route is extracted, hold is repaired again at the segments' margin
of 0.05 ns (31 hold buffers, 5 cells resized), and the load repair follows,
so that it sees the hold cells' wires. With the hold repair placed after the
load repair, two repair buffers' single loads came out of the second
detailed route at 339.5 and 316.8 fF, over the 300 fF limit of the
sign-off's electrical check; in this order the check passes. The hold
repair brings every endpoint to 0.050 ns on the router's extraction, but the
touched nets are routed again after it: on the final layout 19 stage inputs
hold by less than 0.05 ns on the router's extraction (worst +0.045 ns,
counted in a session on the final database), and the sign-off's worst hold
path is a stage input at +0.040 ns (``g_stage[37].held[4]`` to
``g_stage[36].held[4]``). L1 is therefore only partly closed.

The top's DRC in run 23
=======================

Run 23's top DRC was started while the partition's whole sign-off was still
running, whose folder the sign-off empties at the start. The top's run so
found no earlier run that had passed DRC and LVS on the partition's GDS,
and checked that GDS in full, the kit's memories inside it included: its
checked GDS held 256 cells, the memories' bit cells among them. The
1024x64 memory's own GDS has 1,051 Metal1 pin shapes off the 5 nm grid
(for example at x = 423.351 um), which gave the 14,336 ``metal1_pin_Offgrid``
markers. With the partition's passed run in place, a top DRC started on run
23's layout checked a GDS of 55 cells, with the partition and the memories
left out as checked macros (stopped after that step, since the layout was
to change). The top's DRC of this run started after the partition's run had
passed.

Sign-off and own checks
=======================

The commit after the repairs (062700e) was built in the project's build
folder at THREADS=8; the partition's final DEF is the same, byte for byte,
as that of a second build in another folder. The partition ran the whole
sign-off with ``--record`` (``signoff run signoff/sap_sector.toml -j 8
--record``, 40 minutes), then the top every check but DRC with
``--record`` (17 minutes), and the top's DRC in a run of its own beside it.
The own checks ran beside these, as ``make own-checks`` runs them, in
three parts (63 minutes). ``make check-bank-branch
check-bank-branch-fails sram-hold`` passed before the sign-off.

.. code-block:: text

   SIGNOFF PASS sap_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL sap_top (not signed off): 27 passed; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, faults

The partition's mutants: 28 of 30 and 19 of 20, the same survivors as in
run 23 (13 and 14 of the full draw, 107 of the control draw). Every own
check passed: flat timing, scan shift through every chain, the four-state
run, strict antenna, the withdrawn shape, series latency and stages, memory
enables, unit sizes, figures, excerpts, the hand-off with its chain and
constraint checks, its repeat and its comparison, each with its failing
case. ``make handoff-compare`` finds all 32 files different from release
1.1, each with its reason. The hand-off records in doc/handoff/ are this
build's.

Figures
=======

========================================= ==================== ====================
Figure                                    Run 23               Run 24
========================================= ==================== ====================
partition cell area (sign-off)            563,208 um2          565,128 um2 (-15.6%)
partition cells synthesized               28,085               28,085
partition placed logic cells              32,820               32,869
partition setup / hold                    +0.879 / +0.037 ns   +0.900 / +0.040 ns
top setup / hold (partitions by views)    +0.878 / +0.119 ns   +1.452 / +0.097 ns
flat timing setup / hold                  +1.015 / +0.039 ns   +1.044 / +0.042 ns
top cell area (sign-off)                  153,060 um2          153,585 um2
top placed logic cells                    7,652                7,740
partition power at the workload           23.7 mW              24.2 mW
design power at the workload              100.96 mW            103.26 mW
partition wire length                     1,612,038 um         1,615,670 um
IR drop VDD, partition / top              0.044% / 0.083%      0.048% / 0.079%
IR drop VSS, partition / top              0.067% / 0.063%      0.059% / 0.055%
series stages 1 to 4 (slow)               +5.088 +1.391        +4.920 +1.343
                                          +1.841 +1.172 ns     +2.311 +1.315 ns
scan chains, partition                    12, 384 to 469       12, 384 to 469
mutants, partition all / control          28 of 30, 19 of 20   28 of 30, 19 of 20
snapshot throughput                       2,087 cycles         2,087 cycles
========================================= ==================== ====================

The partition's routed area by class (``make area-classes``):

================================== ========== ==========
Class                              run 23     run 24
================================== ========== ==========
combinational logic, synthesized   209,962    209,964
flip-flops, non-scan size          248,736    248,736
scan flops, extra over non-scan    49,003     49,003
clock gates                        3,794      3,794
clock tree buffers                 14,782     16,223
electrical repair buffers          5,019      4,721
timing repair buffers              21,510     21,450
logic rebuilt by timing repair     827        827
upsizing by repair, net            472        481
hold buffers and delay cells       8,038      8,852
tie cells                          842        842
antenna diodes                     223        234
total                              563,208    565,128
================================== ========== ==========

The branches' leaves cost 1,441 um2 of clock tree and the hold repair on
the extracted routes 814 um2 of hold cells; the partition stays 4,272 um2
under the target of 569,400 um2. The partition's power rose by 0.57 mW,
which was not studied further.

The top's worst setup path moved. In run 23 it was the recovery check of
the top's registers on the core reset, from the reset synchronizer through
about 40 buffers across the die (+0.878 ns); in this run it runs from the
port ``snd_tready`` to ``u_stream_formatter.snd_tdata[62]`` (+1.452 ns).
The top's sources and settings are the same in both runs; its layout
changed with the partitions' views.
