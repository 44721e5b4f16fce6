========================================================
Run 22: area recovery of the partition in three attempts
========================================================

Release 1.1's partition holds 669,915 um2 of routed standard cells (run 20),
and release 2.0 must bring it to at most 569,400 um2 without changing what
any port sees. Run 20 put 56% of that area in flip-flops with their scan
and clock-tree share and 37% in synthesized logic, mostly multipliers, so
the first attempt takes registers and arithmetic out of the RTL, the
second trims the clock tree, and the third takes the scan multiplexers off
the search queue's body stages. Both levels were then built to GDS at their
new outlines from the commit that records this run (``make final
BLOCK=sap_sector``, ``make abstract``, ``make final BLOCK=sap_top``, ``make
flat-timing``, all at THREADS=8).

Attempt 1: cycle-exact RTL
==========================

Every change keeps each port identical in every cycle, each series read at
the cross-product register in cycle 4 and the specification's memory-enable
schedule (commit 812f426):

- the MAC lanes hold three whole 33-bit products instead of six halves, and
  the accumulators add three terms instead of five;
- wide register groups with one enable sit behind ``sap_clock_gate``
  instead of hold multiplexers;
- each search queue stage holds a run bit in place of the 4-bit ping, with
  the ping of each run in two registers;
- the lanes sample the snapshot RAM's output directly and accumulate a
  cycle earlier, while the pair is offered at the old cycle;
- the shading products are whole, and the floor keeps the top 15 bits and
  a fraction flag;
- the detector's write data and queue entry share their fields;
- the cross product takes three real products, with the sums formed ahead
  of the merge register (finding K2).

The locked bench passes at both levels, snapshot throughput stays at 2,087
cycles, coverage passes, every series read of the 12 runs reaches the
cross-product register at cycle 4 and the five-cycle variant fails the
checker, the memory enables of all 18 SRAMs follow the schedule and the
three enable variants fail, and the placed netlist is proved equal to the
RTL (``make equiv``). Both mutant draws stay within their bars, but with
less margin than before:

============ ============== ============== ============== ==============
Level        All, 1.1       All, now       Control, 1.1   Control, now
============ ============== ============== ============== ==============
sap_sector   29 of 30       26 of 30       19 of 20       18 of 20
sap_top      28 of 30       28 of 30       19 of 20       17 of 20
============ ============== ============== ============== ==============

The first draw must catch at least 85%, so the partition's draw now passes
by one mutant. Its new survivors are the configuration read gate's enable stuck
at 1, bit 37 of one lane's imaginary accumulator inverted, and the lane's
accumulate gate clock inverted at a shading row's gate. The top's draw kept
its two survivors of release 1.1.

Attempt 2: clock tree
=====================

The tree held 1,440 buffers (25,295 um2) at 5.3 sinks a leaf of
``sg13g2_buf_4`` within 60 um. Leaves of ``sg13g2_buf_2`` spanning up to
100 um take it to 1,265 buffers and 17,318 um2 (commit c2570d6). On release
1.1's RTL the same change saved 6,868 um2, and the sign-off's slack,
electrical and clock checks passed on both layouts.

Attempt 3: scan segments in the search queue
============================================

After the first two attempts the partition held 594,116 um2, 24,716 um2
above the target. Each bit column of the search queue is a 64-stage shift
register whose stage gates open with ``scan_en``, so it shifts through its
own data pins in scan. Only each column's tail is now a scan flip-flop, and
the chain enters a column there and leaves it at the head (commits f3235e1
and 5ff737b, 227e75a, fd6476d for the chain checks and stitching's failing
case). The 1,701 body stages keep ``sg13g2_dfrbpq_1``, and every flip-flop
is still on a chain of at most 600.

A plain flip-flop's data pin needs about 0.06 ns more hold than a scan
flip-flop's, which left the stages just short of the 0.1 ns hold margin of
repair, and every stage then took a hold cell (19,600 um2 on release 1.1's
RTL). Hold repair now leaves a segment stage alone where its slack already
reaches 0.05 ns (commit d4aec7b): 1,623 of 1,701 stages. The scan flops'
extra area falls from 73,694 to 49,003 um2 and the hold cells rise from
4,723 to 9,226 um2. The change of the scan architecture was read by a
reviewer with no part in it (design review, findings L).

Trials that gained nothing
==========================

The following were measured and left out.

================================================= ===================== =====================================================
Trial                                             Result                Cause
================================================= ===================== =====================================================
no setup repair at placement                      670,477 um2 routed    the repairs after the tree and on global routes put
                                                                        the same 4,405 buffers back
synthesis for area                                -60 um2 synthesized   the netlist is set by flops and small multipliers
registers free to merge                           -7,660 um2 synth.,    the rtl check loses register matching for no
                                                  +670 um2 routed       routed gain
a trade-off of period for area                    +20,290 um2 synth.    slower logic in more cells
search queue of 32 stages                         544,979 um2 routed    every sounding leaves 32 cycles earlier, which can
                                                                        change the ping dropped under backpressure (K1)
================================================= ===================== =====================================================

Area by unit and by class
=========================

The synthesized area by unit (``make size-units``) is given below for
release 1.1 (run 20) and for this run.

========================= ======== ======== ========== ========== ==========
Unit                      Cells    Cells    Registers  Area um2   Area um2
                          1.1      now      now        1.1        now
========================= ======== ======== ========== ========== ==========
sap_zpc_search            11,256   9,134    984        148,144    127,697
\ sap_zpc_cross           4,946    4,129    135        53,980     44,910
\ sap_zpc_fit             2,760    1,959    381        40,893     33,780
\ sap_zpc_cordic          2,021    1,940    227        29,430     28,638
\ sap_zpc_sums            1,263    943      169        18,661     15,987
sap_mac_lane (two)        9,863    8,493    512        120,376    101,795
sap_search_queue          2,188    2,067    1,802      100,677    92,304
sap_weight_gen            5,577    4,294    695        82,864     68,771
sap_detector              1,735    1,393    253        26,692     22,849
sap_snapshot_buffer       670      601      331        21,702     18,481
sap_series_store          460      649      232        11,806     15,243
sap_sector_config         572      418      131        10,268     9,045
sap_beam_sequencer        495      461      135        9,939      9,696
others and glue           738      741      2          5,873      5,608
total, hierarchical       33,554   28,251   5,077      538,342    471,490
flat netlist              33,433   28,085   5,077      537,463    470,298
========================= ======== ======== ========== ========== ==========

The routed area by class (``make area-classes``) is given for release 1.1,
after the first two attempts (the build before the load repair of this
record) and after the third.

================================== ========== ========== ==========
Class                              1.1 um2    1 and 2    1 to 3
================================== ========== ========== ==========
combinational logic, synthesized   245,692    209,627    210,597
flip-flops, non-scan size          271,708    248,736    248,736
scan flops, extra over non-scan    80,501     73,694     49,003
clock gates                        2,005      3,794      3,794
clock tree buffers                 21,934     17,318     14,394
electrical repair buffers          3,620      5,146      4,066
timing repair buffers              29,132     23,671     21,675
logic rebuilt by timing repair     2,221      699        0
upsizing by repair, net            1,027      767        1,119
hold buffers and delay cells       6,590      4,716      9,226
tie cells                          5,305      5,313      5,313
antenna diodes                     180        229        174
total                              669,915    593,708    568,098
================================== ========== ========== ==========

The partition's routed standard-cell area is 568,098 um2, 15.2% below
release 1.1 and 1,302 um2 under the target of 569,400 um2. Its synthesized
area fell by 12.5%, and the outline by the same rule is 1,250.40 x
1,655.64 um at 53.0% starting utilization (2,070,212 um2, 5.9% less). The
top's outline by its rules is 5,261.76 x 2,630.88 um (13,843,059 um2, 6.6%
less).

Timing
======

The sign-off's placement, slack, electrical, clock, routing and IR checks
ran on the final layouts of both levels (``signoff run --only``, the
partition with its antenna check too), and every one passed. The table
compares their figures with release 1.1's sign-off.

========================================= ==================== ====================
Figure                                    Release 1.1          This run
========================================= ==================== ====================
partition setup / hold                    +1.361 / +0.094 ns   +1.173 / +0.032 ns
top setup / hold (partitions by views)    +1.451 / +0.085 ns   +0.867 / +0.044 ns
flat timing setup / hold                  +1.366 / +0.088 ns   +1.041 / +0.035 ns
partition cell area (sign-off)            669,915 um2          568,098 um2
partition placed cells                    38,845               33,487
top cell area (sign-off)                  154,137 um2          154,404 um2
static IR drop, partition / top           0.065% / 0.108%      0.056% / 0.083%
========================================= ==================== ====================

The partition's worst hold path is a queue stage at the fast corner
(``g_stage[62].held[0]`` to ``g_stage[61].held[0]``, +0.032 ns), one of 77
stage inputs that end below the 0.05 ns at which hold repair left them
(finding L1).

What failed on the way
======================

The first build stopped at the top's stitch stage: the placer's timing
repair had taken out the port buffer of ``snd_tready``, and the fences that
keep port registers beside their pins found none. ``buffer_ports`` now runs
again after the first global placement (commit 9dcc139).

On the first complete layout the sign-off's electrical check failed the
partition at two repair buffers, 338.1 and 318.2 fF against the limit of
300 fF at the slow corner, where the router's estimate on global routes had
held them under it. Repair on global routes now keeps 15% of each
capacitance limit in hand at both levels.

Not run
=======

No whole sign-off ran on these layouts: DRC, LVS, power, gate-level
simulation, the sign-off's equivalence and crossings checks, and the own
checks on the routed levels other than the scan shift (four-state run,
strict antenna, series stages, hand-off) wait for the release run. The scan
shift passed through all 12 chains of the routed partition (5,077
flip-flops) and all 56 of the top (21,719), and its failing case failed. The partition's draw of
mutants passes by one mutant, which a later RTL change could lose.
