===================================
Cromerel-SAP Integration Notes
===================================

.. sectnum::

Hand-off
========

Chip integration receives ``sap_top`` as a hard block. ``make handoff`` builds
its views, and those of ``sap_sector`` for reference, under
``build/handoff/``.

============== ============================================ =====================================
View           File                                         Use
============== ============================================ =====================================
layout         sap_top.gds                                  merged with the partitions' layout
abstract       sap_top.lef                                  placement and routing at the chip
timing         sap_top_{slow,typ,fast}.lib                  one corner per file
netlist        sap_top.v, sap_sector.v                      final netlists, scan stitched
abstract       sap_sector.lef, sap_sector_*.lib             the partition's views, for reference
parasitics     sap_top.spef, sap_sector.spef                extracted from the final layouts
constraints    sap_top.sdc, sap_top_shift.sdc               functional and scan-shift modes
============== ============================================ =====================================

Outline and layers
==================

The block is 5,412.96 x 2,706.48 um. It routes signals on Metal1 to TopMetal1
and leaves TopMetal2 to the chip. The northeast corner, a fifth of the width
by a third of the height, is kept free of cells and of every routing layer
for the process monitor, which the chip places there. The block's supplies
``VDD`` and ``VSS`` are pins on its TopMetal1 straps, and the chip connects to
them from TopMetal2. The static IR drop inside the block is at most 1.0% of
the supply, which leaves the chip 1.0% of the 2% limit.

Pins
====

The sector ports lie on the south edge in sector order from the west, each
directly below its partition. The sounding stream, the register port, the
transmit-sync strobes, the clocks and the resets lie on the west edge. The
scan ports lie on the north edge, west of the keep-out.

Timing
======

The budgets below are those that the block was closed against, at the slow
corner (1.08 V, 125 C) with 5% OCV and at the fast corner. Port delays count
from the mean clock arrival at the block's registers, so the chip's clock
tree must deliver ``core_clk`` and ``reg_clk`` to the block's clock pins with
the insertion that the Liberty views give.

============== ======== =========== ============ ============================
Ports          Clock    Input delay Output delay Note
============== ======== =========== ============ ============================
sec<s>_*       core_clk 3.9 ns      3.9 ns       abutting down-converter
txs_strobe     core_clk 5.2 ns                   transmit-sync strobes
snd_*          core_clk 5.3 ns      5.3 ns       packetizer across the die
reg_*          reg_clk  18 ns       18 ns        register port
============== ======== =========== ============ ============================

The two clocks are asynchronous. The register port crosses into the core
clock inside the block, so the chip needs no synchronizer on it.

Resets and modes
================

``core_rst_n`` must be held low for at least 40 ``core_clk`` cycles and
``reg_rst_n`` for at least 32 ``reg_clk`` cycles. After ``core_rst_n`` the
software sets ``CONTROL.strobe_enable`` between pings. In scan shift both
clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The 56 chains
(48 in the partitions, 8 in the top's own logic) hold at most 600 flip-flops
each, and the chain on ``scan_in[55]`` is clocked by ``reg_clk``.
