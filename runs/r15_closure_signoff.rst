==================================================
Run 15: both levels signed off from one commit
==================================================

Commit 7bd5cc2 was cloned afresh, with ``build/`` linked to an empty folder,
and ``make signoff THREADS=9`` rebuilt both levels from the RTL to GDS, ran
the sign-off of the partition and of the top without ``--record``, so that
each compared its figures with runs/signoff.csv, and then ran the own checks
(``make own-checks``). It ended with exit 0 after 6,922 s (115 minutes), of
which the top's DRC took about an hour and the strict antenna check about a
quarter of an hour.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff exit 0, wall 6922 s

Both die-area limits were met (partition 2,201,172 um2, top 14,814,213 um2).
The partition's DEF and GDS were the same, byte for byte, as those of the
build on which runs/signoff.csv was renewed.

Changes since run 14
====================

The partition's worst hold path ran from a beam lane register into A_DIN of
both series banks, +0.011 ns at the fast corner. The bank clock branches
arrive about 0.15 ns after the lane registers' leaves, the bank's hold time
is 0.32 ns, and sign-off's extraction put the branch later than the flow's
estimate, which used up the 0.1 ns repair margin. Hold repair now takes the
memories' clock pins with 0.15 ns of hold uncertainty instead of 0.05 ns
(commit 0926474). The partition view of the top, the flat timing's parasitics
and the hand-off SPEF were also moved to the sign-off's extraction: the
kit's rules, the technology LEF's cut resistances (the databases hold a tenth
of them) and 1.12 or 0.88 times the capacitance at the slow and fast corners
(commit 870bc71). The figures moved, and were renewed with ``--record``
before this run: a whole run of the partition, and the top's bench, size,
placement, routing, power and timing checks once the partition's run had
passed, since the top's power takes the partitions' from it (commit
21d0c81).

======================== ============== ==============
Figure                   Run 11 and 14  Run 15
======================== ============== ==============
partition setup          +1.366 ns      +1.361 ns
partition hold           +0.011 ns      +0.094 ns
top setup                +1.504 ns      +1.456 ns
top hold                 +0.096 ns      +0.083 ns
flat setup               +1.372 ns      +1.366 ns
flat hold                +0.037 ns      +0.088 ns
partition cell area      668,719 um2    669,915 um2
top cell area            153,241 um2    153,217 um2
power, whole design      128.9 mW       128.75 mW
======================== ============== ==============

Worst paths
===========

The worst path of each level and mode, from the sign-off's reports
(``make signoff-excerpt``), is given below with what would be tried first if
its margin were needed.

========== ===== ====== ======== ================================================ ==================================================
Level      Mode  Check  Slack    Path                                             Next step
========== ===== ====== ======== ================================================ ==================================================
sap_sector func  setup  +1.361   bank 1 A_CLK to ``bank1_q[9]``, no cell,         clock the bank output registers later on
                                 7.70 ns of the macro's access                    their branch
sap_sector both  hold   +0.094   ``sec_data[63]`` to ``delay_data[63]``, one      a delay cell on the sector data inputs
                                 input buffer
sap_sector shift setup  +14.235  ``core_rst_n`` (20 ns max delay) to a queue      a balanced tree for the reset fan-out
                                 flop's recovery, 26 buffers
sap_top    func  setup  +1.456   ``snd_tready`` (5.3 ns) to                       move the 0.64 ns delay cell of the port off
                                 ``snd_tdata[58]``, 10 cells                      the setup branch
sap_top    both  hold   +0.084   ``scan_in[51]`` to ``return_data[123]``, one     a delay cell on the scan input
                                 buffer
sap_top    shift setup  +7.597   ``access_addr[7]`` (reg_clk) to ``address[7]``   upsize the buffer of that net
                                 (core_clk), 9 ns max delay
========== ===== ====== ======== ================================================ ==================================================

The worst flat paths across a partition's edge (``make flat-timing``) are
given below, setup at the slow corner and hold at the fast one.

=================== ======= =========================================================== ==================================================
Check, direction    Slack   Path                                                        Next step
=================== ======= =========================================================== ==================================================
setup, into         +2.671  ``scan_in[3]`` to a lane register's SCD in u_sector0        place that scan input nearer sector 0
setup, into, data   +3.133  ``sec3_valid`` to ``sec_ready`` in u_sector3                drop the top's hold cell on the port
setup, out of       +2.595  u_sector3 ``shade[482]`` to ``scan_out[40]``                end the chain at a flop near its scan-out pin
setup, out of, data +3.058  u_sector3 ``sdg_valid`` to ``sdg_ready[3]``, 21 top cells   keep the ready logic of the sounding
                                                                                        collection near sector 3
hold, into          +0.128  ``sec2_data[46]`` to ``delay_data[46]`` in u_sector2        a delay cell on the sector data
hold, out of        +0.344  u_sector2 ``cfg_rdata[5]`` to ``return_data[69]``           none needed
=================== ======= =========================================================== ==================================================

Own checks and figures
======================

Every own check passed, and every failing case failed as it should: bank
branches and SRAM-input hold, flat timing (setup +1.366, hold +0.088 ns),
scan shift through 12 and 56 chains, four-state run, strict antenna check
(0 markers), withdrawn shape in the netlists, DEF and both GDS (0), series
read latency over all 12 bench runs (every read at cycle 4), read stage
slack (+5.047, +1.361, +7.936 and +1.400 ns), cells by unit, figures,
sign-off excerpts and hand-off views with their chain tables.

========================== ================ ================
Figure (make figures)      sap_sector       sap_top
========================== ================ ================
utilization, floorplan     39.37%           2.37%
utilization, placement     40.83%           2.73%
placed logic cells         38,845           7,906
core_clk at port registers 1.417 to 1.503   2.502 to 2.566
(slow, skew)               (0.086)          (0.063)
core_clk (fast, skew)      0.613 to 0.654   1.090 to 1.134
                           (0.042)          (0.044)
reg_clk (slow, fast)       none             0.783 to 0.801,
                                            0.333 to 0.344
========================== ================ ================

Four partitions and the top hold 163,286 placed logic cells, 1.9 times the
plan's 86,000, besides fill, decap and antenna cells. The static IR drop is
0.065% (VDD) and 0.042% (VSS) in the partition and 0.108% and 0.084% in the
top, fed at 51 and 142 TopMetal1 pin shapes per net, and 0.173% and 0.126%
summed per rail against 2%.

Not checked
===========

The kit's density rules were not run, since no metal fill is drawn. The flat
timing finds six unannotated drivers, unloaded A_DOUT bits of the sounding
stores. Two extractions of one layout differ in about a hundred values in
the fifth significant digit, so the hand-off SPEF's checksums in the
manifest can change between runs of the same layout.
