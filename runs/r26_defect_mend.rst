=====================================================
Run 26: release 2.0.1, four defects of 2.0 mended
=====================================================

Release 2.0 had four defects against the interface and design
specifications (design review M1 to M4): DETSTATE kept bits 31:19, the
search queue overflowed at ``LANES`` = 2 with element pairs faster than the
sample rate, the top's assembly stopped after one sector lagged two pings,
and an asynchronous core reset could move the beam tables' pins at a clock
edge. The RTL was mended in commit 0c428f5. Each defect has a test that
fails on release 2.0's RTL and passes on the mended one:

================ ======================================= ===================================================
Defect           Test                                    On release 2.0's RTL
================ ======================================= ===================================================
DETSTATE bits    bench ``regmap``                        DETSTATE[5] written with ones reads 0xFFFFFFFF
queue, LANES = 2 ``make lanes2-queue``                   258 of 384 soundings, 144 beams missing, overflow 1
lagging sector   bench ``late_strobe``                   2 pings sent, DISCARDED 960, STATUS 0x82
reset at an edge ``make reset-edge``                     172 of 172 beam-table pin bits reach a register
                                                         cleared at once, 112 paths
================ ======================================= ===================================================

The failing cases ``make lanes2-queue-fails`` and ``make reset-edge-fails``
put release 2.0's detector and sequencer, or its synchronizers, back into a
copy of the RTL and must see the check fail. Without the sequencer's hold
alone the two-lane test also fails (334 of 384 soundings, beams twice in a
ping), so both halves of that mend are held.

The run
=======

A fresh clone with ``build/`` linked to an empty folder ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. The first start, on 0c428f5, stopped at
the partition's placement checks: the synchronizer's first stage now takes
``core_rst_n`` at its D pin, which had no clocked arrival and was an
unconstrained endpoint. The partition's constraints give the port a clocked
arrival at the clock's edge, as the top's already did, and the 4.0 ns bound
decides (commit 0199591). The run was started again on 152edb9, with the
bench's new cases, and reused the stages that it had built. While the
partition's sign-off ran, the clone moved to bef9dfe, whose changes since
152edb9 are the reset edge check, its synthesis script and the documents,
none of them an input of a layout stage. From 17:16 to 21:17 (14,437 s) it
built both levels, passed the bank branch check and its failing case and
the hold into every SRAM input, signed off both levels and ran every own
check, and it ended without an error.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  mutants      2 of 2 items passed, 2776 s
   PASS  drc          3 of 3 items passed, 2824 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sap_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 8661 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Because the run wrote the record (commit 4999ab7), its record check
compared nothing. The top's DRC ran the kit's extra rules, as the
partition's did.

Figures
=======

====================================== ======================== ========================
Figure                                 Release 2.0 (run 24)     Release 2.0.1 (run 26)
====================================== ======================== ========================
partition setup / hold                 +0.900 / +0.040 ns       +1.210 / +0.042 ns
top setup / hold                       +1.452 / +0.097 ns       +1.186 / +0.086 ns
flat timing setup / hold               +1.044 / +0.042 ns       +1.285 / +0.041 ns
snapshot throughput                    2,087 cycles             2,087 cycles
partition synthesized                  28,085 cells, 470,298    28,167 cells, 470,908
                                       um2                      um2
top's own synthesized cells            3,893                    4,187
partition routed cell area             565,128 um2              563,714 um2
partition outline                      1,250.40 x 1,655.64 um   1,250.88 x 1,655.64 um
placed logic cells, all levels         139,216                  139,729
power, partition / design              24.24 / 103.26 mW        23.34 / 100.11 mW
static IR drop VDD, partition + top    0.048% + 0.079%          0.037% + 0.087%
static IR drop VSS, partition + top    0.059% + 0.055%          0.035% + 0.048%
partition port-register clock skew     0.184 ns                 0.110 ns
====================================== ======================== ========================

The partition's worst setup path is still in the fit (``u_search.u_fit.state[1]``
to ``m_accumulator[33]``, 40 cells), and its worst hold is a search queue
stage (``g_stage[62].held[0]`` to ``g_stage[61].held[0]``, +0.042 ns). The
top's worst setup path runs from ``snd_tready`` into the stream formatter's
skid register (+1.186 ns), and its worst hold is a sounding store's data
pin (+0.086 ns). The top's own logic grew by 294 cells, mostly the per-sector
sounding counts and the lost-ping flags of the assembly.

Mutants
=======

The partition's draw caught 28 of 30 and 19 of 20, with the survivors of
release 2.0 (13 and 14 of the full draw, 107 of the control draw). The top's
draw caught 28 of 30 and 19 of 20. Its survivors 11 and 19 of the full draw
and 95 of the control draw change only memory enables, which ``make
memory-enables`` fails.

Own checks
==========

.. code-block:: text

   PASS scan shift: 12 chains hold all 5078 flip-flops
   PASS scan shift: 56 chains hold all 21779 flip-flops
   PASS four-state: 17358 core and 4215 register cycles without unknown control outputs
   PASS antenna-strict: 0 markers in sap_top
   PASS every stage of the series read has a timed path
   LANES2 PASS 384 soundings of pings 0..5 (64 64 64 64 64 64), 64 of ping 6, 448 in all, STATUS 0x0016 (overflow 0), SNAPSHOTS 7, longest snapshot 1920 cycles
   PASS reset edge: 4 memories, 0 of 172 pin bits and 0 of 4 clocks failing, 0 offending paths, 352 registers and 8 clock gates reached
   PASS sap_sector: 12 chains over 5078 flops (5078 of its own, 1701 plain), lengths 384 to 455
   PASS sap_top: 56 chains over 21779 flops (1467 of its own, 6804 plain), lengths 86 to 455
   PASS hand-off SDC of sap_sector: 2 modes at 3 corners within 1 ps, 65 s
   PASS hand-off SDC of sap_top: 2 modes at 3 corners within 1 ps, 26 s
   PASS 32 files that must be equal are equal
   PASS 32 files that differ have a reason

Every failing case failed as it should. The series latency and memory
enables held all twelve bench runs. ``make handoff-compare`` still held the
hand-off to release 1.1's manifest in this run and found all 32 files
different with a reason; the comparison now holds it to release 2.0's
manifest with the reasons in doc/handoff/changes-2.0.1.txt, and on this
run's manifest it finds all 32 files different, each with its reason.

Not done
========

After the record was committed, runs limited to the checks that give the
recorded figures (``--only lock,design,size,placement,routing,bench,power,
slack,constrained,exceptions,parasitics,corners,goals,record``, each level
with its own ``--out``) compared the same build with it:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PARTIAL sap_sector (not signed off): 14 passed; not run: coverage, mutants, ...
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PARTIAL sap_top (not signed off): 14 passed; not run: coverage, mutants, ...

No whole sign-off has compared the record, since the whole run wrote it.
Density rules were not run, as before. The bench's twelve runs took 100 s
in the partition's sign-off, over the sign-off's 40 s note.
