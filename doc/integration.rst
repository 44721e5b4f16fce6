===================================
Cromerel-SAP Integration Notes
===================================

.. sectnum::

Block
=====

Chip integration receives ``sap_top`` as one hard block, with the four
``sap_sector`` partitions merged into its layout. ``make handoff`` builds the
views of both levels under ``build/handoff/`` from the final databases, with
a manifest of sizes and SHA-256 sums. A copy of the manifest and of the scan
chain tables is kept in ``doc/handoff/``, written by ``make handoff-record``.

The views of each level are listed below. The partition's views are for
reference, since the top's views already hold the partitions.

=============== ================================== ==========================================
View            File                               Use
=============== ================================== ==========================================
layout          <level>.gds                        the top's is merged with the partitions
abstract        <level>.lef                        placement and routing at the chip
timing          <level>_{slow,typ,fast}.lib        one corner a file, each from its own run
netlist         <level>.v                          final netlist, scan stitched
parasitics      <level>_rc{max,nom,min}.spef       with the slow, typical and fast Liberty
constraints     <level>_{slow,typ,fast}.sdc        functional mode, one file a corner
constraints     <level>_shift_{slow,typ,fast}.sdc  scan-shift mode, one file a corner
scan chains     <level>_chains.txt                 chain, clock, length, plain flops, ports, end flops
manifest        MANIFEST                           name, size and SHA-256 of every file
=============== ================================== ==========================================

The SPEF files come from one extraction of the final DEF by OpenROAD, the
sign-off's own extractor, with the kit's rules and the technology LEF's cut
resistances. Two extractions of one layout give the same bytes. The kit's rules are nominal only, so the
maximum and minimum RC files carry every capacitance (ground, coupling and
each net's total) multiplied by 1.12 and 0.88, as the block's sign-off
scales them. Resistances are the same in all three files. Every file has
the standard unit lines (``*C_UNIT 1 PF``, ``*R_UNIT 1 OHM``).

The constraint files hold standard SDC commands with literal values and
read no script. ``make handoff`` writes them from the block's own
constraint files and keeps their comments, the reason of every exception
among them. Every clock is propagated, and every port delay counts from the
clock pin of one register, named with ``-clock`` and ``-reference_pin``.
That register is the one whose clock arrival lies nearest the mean arrival
at its clock's registers (macros, clock gates and partitions left out) on
the final layout. The nearest register differs between corners, and the
block's sign-off resolves it in one session for each corner, so each mode
has one file for each corner, to be read with that corner's Liberty and
SPEF. A single file for all three corners would have moved the top's worst
setup slack by 12 ps. The reference pins are listed below, and each serves
both modes.

========== ======== ======= =================================================================
Level      Clock    Corner  Reference pin
========== ======== ======= =================================================================
sap_sector core_clk slow    ``u_search.u_sums.step_valid$_DFF_PP0_/CLK``
sap_sector core_clk typical ``g_beam[0].u_lane_b.k3[25]$_DFF_P_/CLK``
sap_sector core_clk fast    ``u_search_queue.g_stage[56].held[21]$_DFF_P_/CLK``
sap_top    core_clk slow    ``u_sounding_store.sector_ping[2]$_DFFE_PP0P_/CLK``
sap_top    core_clk typical ``u_handover.g_store[1].g_pair[2].right_quality[3]$_DFF_P_/CLK``
sap_top    core_clk fast    ``u_sounding_store.write_data[24]$_DFF_P_/CLK``
sap_top    reg_clk  slow    ``u_reg_frontend.access_addr[7]$_DFFE_PP_/CLK``
sap_top    reg_clk  typical ``u_reg_frontend.request$_DFFE_PP0P_/CLK``
sap_top    reg_clk  fast    ``u_reg_frontend.request$_DFFE_PP0P_/CLK``
========== ======== ======= =================================================================

``make handoff-sdc-check`` reads each delivered file in a timing session of
its own with only the hand-off netlist, the corner's SPEF and the Liberty of
the cells, the memories and, at the top, the partitions. It compares the
worst setup and hold slack at the file's corner, over all paths and over
the port paths, with the block's own constraint file read as the sign-off
reads it, on the same netlist and parasitics, and fails on a difference
over 1 ps, on a name that matches nothing or on a file that reads a script.
Both modes of both levels agree to the picosecond at every corner, and the
worst slacks equal the sign-off's (partition setup +1.210 ns and hold
+0.042 ns, top +1.186 ns and +0.086 ns, in run 26).

Outline and layers
==================

The block is a rectangle of 5,261.76 x 2,630.88 um (13,843,059 um2), drawn
in R0. Its height is half its width. The four partitions stand in a row
along the south edge, sector 0 at the west, each 1,250.88 x 1,655.64 um, with
channels of 29.76 um between them. The block routes signals and supplies on
Metal1 to TopMetal1, and TopMetal2 is left to the chip everywhere over the
block.

The northeast corner, from (4,209.12, 1,753.92) um to the block's corner,
is a keep-out for the chip's process monitor: 1,052.64 x 876.96 um, with no
cell and no shape of the block on any layer. The chip places the monitor
there and may route to it on every layer inside the keep-out.

Pins
====

The sector ports lie on the south edge in sector order from the west, each
directly below its partition. The sounding stream, the register port, the
transmit-sync strobes, the clocks and the resets lie on the west edge. The
scan ports lie on the north edge, west of the keep-out. Every input port
drives a buffer inside the block, and every output port is driven by one.

Supplies
========

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run
north to south over each partition's own straps and past its edges. Each net
has 121 TopMetal1 pin shapes: 64 at the south edge, 52 at the north edge
and 5 short pieces between. The chip's grid must connect to every strap from TopMetal2
straps that run east to west across the block.

The static IR drop limit is 2% per rail, shared as 1.0% inside a partition
and 1.0% in the top's own grid, since the drops of the two levels add. The
drops measured in sign-off at the typical corner and the workload's power,
from the TopMetal1 pins, are given below.

========== ================= ================= ========================
Rail       Partition         Top               Sum, of 2%
========== ================= ================= ========================
VDD        0.048%            0.079%            0.127%
VSS        0.059%            0.055%            0.114%
========== ================= ================= ========================

The block thus leaves more than 1.8% of each rail's 2% unused. The chip's
drop up to the block's pins is the chip's own, and any part of the unused
1.8% that the chip's budget takes must be agreed in its power plan.

Timing
======

The block was closed against the budgets below at the slow corner (1.08 V,
125 C) with 5% on-chip variation, and for hold at the fast corner (1.32 V,
-40 C), with maximum and minimum RC respectively. Every input port is driven
by ``sg13g2_buf_4``, and every output port sees 10 fF, or 20 fF on the
sounding stream and the register port's outputs. Port delays count from the
mean clock arrival at the block's registers.

============== ======== =========== ============ ============================
Ports          Clock    Input delay Output delay Note
============== ======== =========== ============ ============================
sec<s>_*       core_clk 3.9 ns      3.9 ns       abutting down-converter
txs_strobe     core_clk 5.2 ns                   transmit-sync strobes
snd_*          core_clk 5.3 ns      5.3 ns       packetizer across the die
reg_*          reg_clk  18 ns       18 ns        register port
scan_in/out    own      8.0 ns      8.0 ns       shift mode; no data in ``func``
============== ======== =========== ============ ============================

The clock arrival at the top's port registers, from the clock pin, is
2.64 to 2.70 ns for ``core_clk`` and 0.75 to 0.76 ns for ``reg_clk`` at the
slow corner, and 1.17 to 1.20 ns and 0.33 ns at the fast corner
(``make figures``). The chip's clock tree must deliver both clocks to the
block's clock pins balanced to the chip's registers that talk to these
ports, with these insertion delays taken into account.

The register port is asynchronous to ``core_clk``. It is a four-phase
request/acknowledge port on ``reg_clk``, whose request and acknowledge cross
into and out of the core domain through two-flop synchronizers inside the
block, so the chip needs no synchronizer on it. The address, data and write
flag must be stable while the request is high.

Clocks and resets
=================

``core_clk`` runs at 102.4 MHz (9.765625 ns) and ``reg_clk`` at 25 MHz
(40 ns). The two are asynchronous. Each reset port is asynchronous and is
taken inside the block by two-flop synchronizers. The core domain enters and
leaves reset at ``core_clk`` edges, two or three edges after ``core_rst_n``
falls or rises, and the register domain enters reset as ``reg_rst_n`` falls.
``core_rst_n`` must be held low for at least 40 ``core_clk`` cycles and
``reg_rst_n`` for at least 32 ``reg_clk`` cycles, with the clocks running. After
``core_rst_n`` the software sets ``CONTROL.strobe_enable`` between pings
before strobes are counted.

Scan and test
=============

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
at 1. In ``test_mode`` every reset synchronizer takes its output from the
reset port, so scan controls every reset. The block has 56 chains: 48 pass
through the partitions (12 each, 384 to 469 flip-flops) and 8 through the
top's own logic (seven of 189 or 190 flip-flops on ``core_clk`` and the
last, on ``scan_in[55]``, of 86 on ``reg_clk``). No chain inverts. The chain
tables give each chain's clock, length, ports and first and last flip-flop,
and the number of its plain flip-flops.

A plain flip-flop has no scan input. It is the next stage of a shift segment
in a partition's search queue, takes the stage before it at its data input,
and is clocked through a gate that ``scan_en`` opens. Each partition holds
1,701 of them in chains 2 to 6 (6,804 in the block), so a chain shifts only
while ``scan_en`` stays 1. In a capture cycle these stages load as in
functional operation, only where their stage's own enable is set.

What the chip must do
=====================

- Draw metal fill over the block and check the kit's density rules on the
  chip. No fill is drawn in the block, and the density rules were not run on
  either level.
- Connect every TopMetal1 supply strap from TopMetal2, and keep TopMetal2
  free of anything else over the block.
- Place the process monitor in the northeast keep-out.
- Drive every input from a buffer no weaker than ``sg13g2_buf_4`` and load
  the outputs with no more than the loads above, or time the ports again
  with the chip's own drivers and loads.
- Hold both resets for their minimum lengths with the clocks running, and
  tie ``scan_en`` and ``test_mode`` low in functional operation.
- Run the chip's DRC and LVS with the kit's SRAM macros taken as black boxes,
  as the block's own sign-off does.

Changes in release 2.0.1
========================

Release 2.0.1 mends four defects of release 2.0. Ports, pins and their
order, the register map, the sounding word, the stream timing and the
throughput are unchanged. For the chip and its software:

- The core domain now enters reset at a ``core_clk`` edge, two or three
  edges after ``core_rst_n`` falls, so ``core_clk`` must run while
  ``core_rst_n`` is asserted, as the reset's minimum length already asks.
  STEP and SPARE words now keep their contents through every core reset.
- DETSTATE words read 0 in bits 31:19.
- When one sector lags the others by two pings or more (for example, it
  receives no element data for a while), the ping whose soundings were
  discarded is dropped and counted in ``DROPPED``, and the stream goes on
  with the next ping. Release 2.0 stopped streaming until the ping number
  came round.
- A partition built with ``LANES`` = 2 holds ``sec_ready`` low instead of
  losing queue entries when element pairs come faster than the sample rate.
- The partition is 0.48 um wider (1,250.88 x 1,655.64 um), the channels
  keep 29.76 um and the row of partitions shifts 0.96 um west. The block's
  outline and keep-out are those of release 2.0, and its pins keep their
  names, edges and order, but the sector pins on the south edge follow the
  partitions and can sit at new positions. Every view is new, and
  ``make handoff-compare`` lists each file that differs from release 2.0
  with its reason (doc/handoff/changes-2.0.1.txt).

Changes in release 2.0
======================

Release 2.0 recovers standard-cell area and changes nothing that is seen at
a port: the register map, the sounding word, the stream timing, the
throughput and the handover rule are those of release 1.1, and release
1.1's testbench passes unchanged on the RTL and on the netlists of both
levels. The partition's routed standard-cell area falls from 669,915 to
565,128 um2 (15.6%, run 24), and with it both outlines. For the chip:

- The block's outline shrinks from 5,443.20 x 2,721.60 um to 5,261.76 x
  2,630.88 um, still 2:1, and the keep-out moves with the northeast corner
  (section Outline and layers). The chip must floorplan the block again.
- Every pin keeps its name, direction and edge, in the same order along the
  edge, but at new positions, since the partitions are narrower. The
  supply straps keep their pitch and layer and change in number.
- Every view is new: ``sap_top.gds``, ``.lef``, ``.v``, the Liberty, SPEF,
  SDC and chain files, and the partition's views for reference.
  ``make handoff-compare`` lists each file that differs from release 1.1 with
  its reason (doc/handoff/changes-2.0.txt).
- Inside each partition the search queue's stages are plain flip-flops that
  shift through their data inputs behind the first stage of each segment, and
  their clock gates open only while ``scan_en`` is 1. Chains 2 to 6 of each
  partition hold them, and a new column of the chain tables counts them. The
  chip's tester must hold ``scan_en`` high for the whole shift, as before.
- The partition drives the sounding word's handover and sector fields and its
  reserved bits from tie cells. The partition's timing view has no arc for
  those outputs, and the top fills in the first two as before.

Changes in release 1.1
======================

Release 1.1 changes the top's handover rule and nothing else of the block's
behaviour: ports, register map, sounding word layout, stream timing and
throughput are those of release 1.0.1. Each overlapping pair of edge beams
(sector s beam 63 and sector s+1 beam 0, on each sounding store) is ranked
by fit_ok first and by quality second (interface specification, section
Sounding word; specification, section Handover). Release 1.0.1 ranked by
quality alone, so a beam without a good fit kept the flag off a good fit of
quality 0 beside it; that is the only case in which the two rules differ.

The change is a functional ECO on release 1.0.1's routed top. For the chip:

- ``sap_sector.gds``, ``sap_sector.lef``, ``sap_sector.v``, its Liberty,
  SPEF, SDC and chain files keep release 1.0.1's bytes.
- ``sap_top.gds`` and ``sap_top.v`` carry the ECO's cells: 283 cells of the
  old comparators removed and 315 added, no other cell moved. The outline,
  pins, pin order, power grid and clock tree are as in release 1.0.1; the
  12 new registers hang on leaves of their existing capture gates.
- ``sap_top.lef`` keeps the outline and all 534 pins; only its obstructions
  follow the rerouted nets.
- ``sap_top`` Liberty views keep their pins and arcs, with values timed on
  the ECO'd layout; the SPEF files follow the new and rerouted nets; the SDC
  files differ only in the reference pins, which are picked again on the
  ECO'd layout.
- The chain table of the top gives chains 53 and 54 their new lengths.

``make handoff-compare`` lists each file that differs from release 1.0.1
with its reason; doc/handoff/changes-1.1.txt holds the reasons.

Changes in release 1.0
======================

The previous release held the series store of each partition in one
RM_IHPSG13_1P_2048x64_c2_bm_bist macro. That macro is withdrawn from the
memory release. The series store now uses two RM_IHPSG13_1P_1024x64_c2_bm_bist
banks, selected by beam bit 5, and no instance or structure of the withdrawn
macro remains in any netlist, DEF or GDS of the block (``make withdrawn``,
``make withdrawn-gds``). A series read reaches the cross-product register
exactly four cycles after its address register, through the address
register, the bank's read, a bank output register at each bank's pins and a
merge register. The bench checks this latency on every read
(``make series-latency``).

The effect of the change on each partition is given below, with figures
from the sign-off of run 15 in the run records.

=========== ========================================= ==============================================
Aspect      Before (one 2048x64)                      Now (two 1024x64)
=========== ========================================= ==============================================
macro area  784.48 x 626.70 um, 491,637 um2            2 x 784.48 x 336.46 um, 527,892 um2 (+7.4%)
read timing clock to output 8.99 to 9.29 ns (slow)     7.27 to 7.58 ns, bank output register +1.361 ns
power       not built                                 0.37 mW for both banks of the partition's 30.6 mW
=========== ========================================= ==============================================

The withdrawn macro's clock-to-output time alone exceeds the 9.77 ns period
less 0.35 ns of uncertainty and the capture register's setup, so its read
could not be taken in one cycle. The two banks add 36,255 um2 of macro area
per partition, which the partition outline (1,288.32 x 1,708.56 um at 53%
utilization) absorbs.
