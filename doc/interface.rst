========================================
Cromerel-SAP Interface Specification
========================================

.. sectnum::

Scope
=====

This document gives what is seen at the ports and registers of ``sap_top``
and of its partition ``sap_sector``, fully enough to verify from. Function and
arithmetic are given in the Cromerel-SAP Design Specification.

Top ports
=========

The top's ports are listed below. Widths are in bits. All core-domain ports are
sampled and driven on the rising edge of ``core_clk``.

================= ===== ====== ========= ========================================================
Port              Width Dir    Clock     Function
================= ===== ====== ========= ========================================================
core_clk          1     in               core clock, 102.4 MHz
core_rst_n        1     in               core reset, active low, asynchronous, taken at core_clk edges
reg_clk           1     in               register clock, 25 MHz
reg_rst_n         1     in               register-port reset, active low, asynchronous assertion
sec<s>_valid      1     in     core      element pair offered, s = 0 to 3
sec<s>_ready      1     out    core      element pair accepted when valid and ready
sec<s>_data       64    in     core      element pair, fields as in the Design Specification
txs_strobe        4     in     core      transmit-sync strobe of each sector (rising level)
snd_tvalid        1     out    core      AXI4-Stream valid
snd_tready        1     in     core      AXI4-Stream ready
snd_tdata         64    out    core      sounding word
snd_tlast         1     out    core      last sounding of a ping
reg_req           1     in     register  four-phase request
reg_write         1     in     register  1 write, 0 read; held with reg_req
reg_addr          12    in     register  word address; held with reg_req
reg_wdata         32    in     register  write data; held with reg_req
reg_ack           1     out    register  four-phase acknowledge
reg_rdata         32    out    register  read data, valid while reg_ack is 1
scan_en           1     in               scan shift enable, 0 in func
test_mode         1     in               test mode, 0 in func
scan_in           56    in               scan chain inputs (48 for the partitions, 8 for the top)
scan_out          56    out              scan chain outputs
================= ===== ====== ========= ========================================================

Partition ports
===============

Every functional input except the sector port comes from a top register placed
beside the partition, and every output is registered inside the partition.

================= ===== ====== ========================================================
Port              Width Dir    Function
================= ===== ====== ========================================================
core_clk          1     in     core clock
core_rst_n        1     in     core reset, synchronized inside the partition
sec_valid         1     in     element pair offered
sec_ready         1     out    element pair accepted when valid and ready
sec_data          64    in     element pair
txs_strobe        1     in     one-cycle ping start, 4 cycles after the top's pin, at least
                               two cycles apart
txs_ping          4     in     ping number, valid with txs_strobe; counts up by one at each
                               strobe, modulo 16, from 0 after reset
cfg_valid         1     in     configuration request
cfg_ready         1     out    request accepted when valid and ready
cfg_write         1     in     1 write, 0 read
cfg_addr          9     in     configuration address
cfg_wdata         32    in     write data
cfg_rvalid        1     out    one-cycle completion of each accepted request
cfg_rdata         32    out    read data with cfg_rvalid (0 for a write)
sdg_valid         1     out    sounding offered
sdg_ready         1     in     sounding accepted when valid and ready; the top holds it low
                               for at most 8 cycles at a time, and the partition needs no
                               longer hold
sdg_data          64    out    sounding word
scan_en           1     in     scan shift enable
test_mode         1     in     test mode
scan_in           12    in     scan chain inputs
scan_out          12    out    scan chain outputs
================= ===== ====== ========================================================

Handshakes
==========

Valid/ready ports (sector, configuration, sounding) transfer on a rising edge
at which both are 1. A source holds its data and valid until the transfer.
``sec_ready``, ``cfg_ready``, ``sdg_valid`` and ``snd_tvalid`` are 0 while the
logic behind them is in reset. The sounding stream follows AXI4-Stream: ``snd_tdata`` and
``snd_tlast`` are stable while ``snd_tvalid`` is 1 and ``snd_tready`` is 0.

The register port is a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
it sees ``reg_ack`` at 1. ``reg_rdata`` is valid while ``reg_ack`` is 1. The
master then lowers ``reg_req``, and the top lowers ``reg_ack``. The master
raises no new request until ``reg_ack`` is 0. ``reg_ack`` is 0 while
``reg_rst_n`` is asserted, and the master lowers ``reg_req`` during that reset.
``reg_ack`` rises within 32 ``reg_clk`` cycles after ``reg_req`` is first
sampled at 1, and falls within 32 cycles after ``reg_req`` is first sampled
at 0.

Sounding word
=============

The sounding word is the same on a partition's ``sdg_data`` and on
``snd_tdata``, except that the partition drives the sector and handover fields
as 0.

=========== ======= ================================================================
Field       Bits    Meaning
=========== ======= ================================================================
ping        63:60   ping number, modulo 16
beam        59:54   beam, 0 to 63
detected    53      the beam's gate opened in this ping
truncated   52      the gate was still open at the window end or at the next ping
fit_ok      51      the crossing fit succeeded; crossing and quality are valid
                    (a good fit may report quality 0, and crossing 65535 is valid)
handover    50      the sounding ranks below the overlapping beam of the neighbouring
                    sector, or equal to it as beam 0, by fit_ok first and quality second
sector      49:48   sector, 0 to 3
crossing    47:32   zero-phase crossing time T, snapshots from ping start, 8 fraction bits
quality     31:16   fit quality, 0 when fit_ok is 0
t0          15:8    snapshot index at which the gate opened, 0 without detection
reserved    7:5     0
len         4:0     gate length in samples, 0 to 24, 0 without detection
=========== ======= ================================================================

Beam 63 of sector s overlaps beam 0 of sector s+1, for s = 0 to 2. The
handover flag is set in exactly one sounding of each such pair and in no other
sounding. A sounding with ``fit_ok`` ranks above one without, whatever the
qualities, and between two with ``fit_ok`` the higher quality ranks higher.
The sounding of lower rank is flagged, and on equal rank beam 0 of sector s+1.
The flagged sounding of each pair is given in the following table.

=== ============================== ============================== ========================
Row Beam 63 of sector s            Beam 0 of sector s+1           Flagged sounding
=== ============================== ============================== ========================
1   fit failed or no detection     fit succeeded, any quality     beam 63 of sector s
2   fit succeeded, any quality     fit failed or no detection     beam 0 of sector s+1
3   fit failed or no detection     fit failed or no detection     beam 0 of sector s+1
4   fit succeeded                  fit succeeded, unequal quality the one of lower quality
5   fit succeeded                  fit succeeded, equal quality   beam 0 of sector s+1
=== ============================== ============================== ========================

Release 1.0.1 compared quality alone, and so flagged beam 0 of sector s+1
where beam 63 had no good fit and beam 0 a good fit of quality 0. In every
other case both rules flag the same sounding.

Register map
============

The register port addresses 4,096 words of 32 bits. Bits not listed read as 0
and ignore writes. Addresses not listed read as 0 and ignore writes.

======================= =====================================================
reg_addr                Target
======================= =====================================================
0x000 to 0x7FF          sector ``reg_addr[10:9]``, configuration address ``reg_addr[8:0]``
0x800 to 0xFFF          top registers at ``reg_addr[7:0]``, repeated
======================= =====================================================

Top registers
-------------

The top's registers are listed below.

====== =========== ==== =========== =========================================================
Offset Name        Type Reset       Bits
====== =========== ==== =========== =========================================================
0x00   ID          RO   0x5A700001  identification
0x01   CONTROL     RW   0           [0] strobe_enable: strobes are counted and passed on;
                                    the ping counters are cleared only by core_rst_n
0x02   DROPPED     RO   0           [15:0] pings dropped because their store was busy or soundings
                                    of them were discarded, saturating
0x03   DISCARDED   RO   0           [15:0] soundings discarded because their ping was two or more
                                    ahead of the oldest ping being assembled, saturating
0x04   STATUS      RO   0           [3:0] oldest ping being assembled; [5:4] store 0 state;
                                    [7:6] store 1 state (0 empty, 1 filling, 2 full, 3 streaming)
0x05   SENT        RO   0           [15:0] pings sent on the stream, wrapping
====== =========== ==== =========== =========================================================

Sector configuration space
--------------------------

Each sector's configuration space is listed below. The beam table words are
SRAM, have no reset value and keep their contents through ``core_rst_n``.

======== ============= ==== ================== =========================================================
Address  Name          Type Reset              Bits
======== ============= ==== ================== =========================================================
0x000+b  STEP[b]       RW   none               beam table word: [15:0] steering step of beam b, b = 0..63;
                                               [31:16] stored and read back, not used
0x040+b  DETSTATE[b]   RW   none               beam table word: [7:0] t0, [12:8] len, [17:13] slot0,
                                               [18] open; written by the detector and used
                                               only while the beam's gate-valid flop is set;
                                               after a gate closes the word holds its t0, len
                                               and slot0; the open bit, and the word of a beam
                                               whose gate did not open in the ping, are free
0x080+i  SPARE[i]      RW   none               beam table words 0x80 to 0xFF: [31:0] stored and read
                                               back, not used by the datapath
0x100+n  SHADE[n]      RW   0xFFFF             [15:0] shading of element n, n = 0..31
0x120    DET_ON        RW   0x01000            [17:0] amplitude at which a gate opens
0x121    DET_OFF       RW   0x00800            [17:0] amplitude below which an open gate closes
0x122    DET_BLANK     RW   2                  [7:0] first snapshot index at which a gate may open
0x123    WINDOW        RW   64                 [7:0] listening window in snapshots, 0 meaning 256
0x124    STATUS        RO   0                  [3:0] ping of the last strobe; [4] a strobe was seen;
                                               [5] search queue overflow, sticky; [15:8] sidx of the
                                               last beamformed snapshot
0x125    STALLS        RO   0                  [15:0] lane stall cycles in the last snapshot whose
                                               beamforming has finished
                                               (every sector write while it was beamformed)
0x126    SNAPSHOTS     RO   0                  [15:0] snapshots beamformed since reset, wrapping
0x127    ID            RO   0x5A5C0000+LANES   identification, LANES in [3:0]
======== ============= ==== ================== =========================================================

Where requests meet
===================

========================================== ===================================================
Case                                       Outcome
========================================== ===================================================
configuration and datapath on the beam     The datapath's accesses go first. A configuration
table                                      access waits for a free cycle and completes within
                                           64 cycles of its acceptance (``cfg_valid`` and
                                           ``cfg_ready`` both 1). A configuration write of STEP[b] takes
                                           effect from the next beam b that the lanes start.
                                           Software writes STEP, SHADE and the detector
                                           registers between pings; a write during a ping is
                                           applied as above but the ping's soundings are then
                                           formed from a mix of old and new values.
configuration write of DETSTATE[b]         The word is written. It is used only if beam b's
                                           gate-valid flop is set, so a write during a ping
                                           can change that ping's sounding of beam b.
register access during a ping              Allowed. Reads of status registers return a value
                                           sampled during the access.
soundings of four sectors at once          The top takes at most one sounding per cycle in
                                           round-robin order. The order of storing is free;
                                           the stream order is fixed by address.
sector write and lane read of the snapshot The write goes first and the lanes stall a cycle.
RAM in one cycle
beam pair write and search read of one     The write goes first and the read issues on the
series bank in one cycle                   next free cycle.
two pings in the top at once               Pings k and k+1 fill their own stores. Soundings of
                                           ping k+2 or later (one sector lagging) are
                                           discarded and counted, and that ping is dropped and
                                           counted once. A sector may lag the others by at
                                           most 15 pings.
store busy at a ping's first sounding      The whole ping is dropped and counted once.
core_rst_n alone during a register access  The front end keeps the request; the core performs
                                           the access after release (possibly again) and
                                           ``reg_ack`` follows once.
reg_rst_n alone during a register access   No ``reg_ack`` for that access. It may or may not
                                           take effect, with its own address and data only.
                                           The next access completes with its own data.
core_rst_n alone during a ping             No sounding until the first strobe after
                                           strobe_enable is set again. Pings in the stores
                                           are lost.
last strobe of a sector's data             A ping ended by a strobe, or one without a
                                           complete snapshot, is closed when the sector's
                                           next snapshot starts beamforming.
strobe while the previous ping's snapshots The old snapshots finish under the old ping, which
are still being beamformed                 then closes; the new ping starts with its snapshot 0.
========================================== ===================================================
