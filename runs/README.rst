===========
Run Records
===========

Every run that decided something is listed below, with its record. Slacks are
at the slow corner in ``func`` (setup) and at the fast corner (hold), in ns.
Area is the standard-cell area of the level's own logic. A dash marks a
figure that the stage does not give.

=== ================================ =========== ======== ====== ====== ======== ===== ============ ================================
Run Level and change                 Stage       WNS      TNS    Hold   Overflow DRC   Area um2     Record
=== ================================ =========== ======== ====== ====== ======== ===== ============ ================================
1   sap_sector, first synthesis      synthesis   -1.46    -115.5 -      -        -     534,811      r01_first_synthesis.rst
2   sap_sector, ready path fixed     placement   +1.394   0      -      -        -     -            r02_ready_path.rst
3   sap_sector, full layout          GDS         +1.329   0      +0.06  small    0     663,140      r03_partition_layout.rst
4   sap_top, on the abstract         GDS         +1.893   0      +0.32  small    0     131,089      r04_top_layout.rst
5   sap_sector, whole sign-off       sign-off    +1.318   0      +0.059 -        0     663,140      r05_partition_signoff.rst
6   sap_sector, bank clock branches  GDS         +1.358   0      +0.060 small    0     -            r06_bank_branch.rst
7   sap_top, whole sign-off          sign-off    +1.049   0      +0.117 -        0     -            r07_top_signoff.rst
8   both, empty-ping count widened   GDS         +1.372   0      +0.037 small    0     -            r08_empty_pings.rst
9   sap_sector, whole sign-off       sign-off    +1.366   0      +0.011 -        0     668,719      r09_partition_signoff.rst
10  sap_top, whole sign-off          sign-off    -        -      -      -        -     -            r10_top_signoff.rst
11  sap_sector, GDS without stamps   sign-off    +1.366   0      +0.011 -        0     668,719      r11_stream_signoff.rst
12  sap_top, whole sign-off          sign-off    +1.504   0      +0.096 -        0     153,241      r12_top_signoff.rst
13  sap_top, deck setting removed    sign-off    +1.504   0      +0.096 -        0     153,241      r13_top_signoff.rst
14  sap_top, final flow scripts      sign-off    +1.504   0      +0.096 -        0     153,241      r14_top_signoff.rst
15  both levels, one make signoff    sign-off    +1.361   0      +0.094 -        0     669,915      r15_closure_signoff.rst
16  both levels, release 1.0         sign-off    +1.361   0      +0.094 -        0     669,915      r16_release_signoff.rst
17  both levels, release 1.0.1       sign-off    +1.361   0      +0.094 -        0     669,915      r17_release_signoff.rst
18  sap_top, handover ECO            ECO         +1.451   0      +0.085 -        -     154,137      r18_handover_eco.rst
19  both levels, release 1.1         sign-off    +1.361   0      +0.094 -        0     669,915      r19_release_signoff.rst
20  sap_sector, area by class        GDS         +1.361   0      +0.094 -        0     669,915      r20_area_by_class.rst
21  both, outlines 0 to 25% smaller  placement   +1.050   0      -      -        -     -            r21_outline_trials.rst
22  sap_sector, area recovery        GDS         +1.173   0      +0.032 -        0     568,098      r22_area_recovery.rst
23  sap_sector, 2.0 candidate        sign-off    +0.879   0      +0.037 -        0     563,208      r23_release_candidate.rst
24  sap_sector, repaired candidate   sign-off    +0.900   0      +0.040 -        0     565,128      r24_release_candidate.rst
25  both levels, release 2.0         sign-off    +0.900   0      +0.040 -        0     565,128      r25_release_signoff.rst
=== ================================ =========== ======== ====== ====== ======== ===== ============ ================================

The synthesis slack of run 1 is an estimate before any repair, with wires by
fan-out. Run 10 has no DRC count, since its deck had not finished, and no
slack, since the figures first given for it were misread (see its record).
Overflow marked small is a few global-route tiles at one or two
tracks over capacity, which detailed routing cleared.
Runs 15, 16, 17 and 19 give the partition's figures in their rows; the top's in
the same runs are setup +1.456 ns, hold +0.083 ns and 153,217 um2.
Run 18 gives the ECO'd top's figures from sign-off runs without DRC; its
router ended with no violation. In run 19 the ECO'd top has setup +1.451 ns,
hold +0.085 ns and 154,137 um2, and passed DRC with the kit's extra rules.
Run 23's top, on the same partitions, has setup +0.878 ns, hold +0.119 ns
and 153,060 um2; its DRC, run on its own, had not ended. Run 24's top has
setup +1.452 ns, hold +0.097 ns and 153,585 um2, as does run 25's, whose
layouts have the same bytes; run 25's top passed DRC with the kit's extra
rules.
