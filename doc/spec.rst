=====================================
Cromerel-SAP Design Specification
=====================================

.. sectnum::

Design
======

Cromerel-SAP is the split-aperture bottom-detection processor of a
four-sector multibeam sonar receive ASIC, built on IHP SG13G2. Each of four
identical sector partitions (``sap_sector``, instances ``u_sector0`` to
``u_sector3``) takes one sector's element data, forms 64 beam pairs per
snapshot, gates each beam's bottom echo and fits the time at which the phase
difference between the two half-aperture beams crosses zero. The top
(``sap_top``) collects the 256 soundings of a ping into one of two sounding
stores, flags the weaker of each pair of overlapping edge beams and sends the
ping on a 64-bit AXI4-Stream. A 32-bit request/acknowledge register port
configures the design.

The series store of each partition, which holds the last 32 samples of every
beam, is built from two 1024x64 SRAM macros. The 2048x64 macro of the earlier
architecture is withdrawn from the memory release and appears nowhere in the
design. The build prepares run-time memory views without it, and its instance
count is reported at every level.

The ports, registers and ordering rules seen from outside are given in the
Cromerel-SAP Interface Specification. This document gives the function, the
arithmetic, the schedule and the physical plan.

Numbers and arithmetic
======================

All sample values are two's complement. ``>>>`` is an arithmetic shift right
(floor division by a power of two). ``sat16(v)`` clamps v to -32768 to 32767.
``wrap16(v)`` reduces v modulo 65536 into -32768 to 32767. Phases are 16-bit
fractions of a turn (65536 is 2 pi). Nothing in the datapath rounds except
where a rule below says so.

Clocks, modes and resets
========================

Clocks
------

The design has two asynchronous clocks, each defined on its own port.

=============== ========== ================= ================ ============
Clock           Port       Functional        Scan shift       Uncertainty
=============== ========== ================= ================ ============
core clock      core_clk   102.4 MHz         25 MHz           0.35 ns setup, 0.05 ns hold
register clock  reg_clk    25 MHz            25 MHz           1.0 ns setup, 0.05 ns hold
=============== ========== ================= ================ ============

The sample period of 25 us is 2,560 core periods, so one snapshot of 32
element pairs arrives in 2,560 core cycles. Only the top's register-port front
end runs on ``reg_clk``. Each partition runs on ``core_clk`` alone.

Modes
-----

In ``func`` both clocks run at their functional rates with ``scan_en`` and
``test_mode`` at 0. In ``shift`` both clocks run at 25 MHz, ``scan_en`` and
``test_mode`` are 1, and only shift paths are timed. Every flip-flop is on a
scan chain, and every one is a scan flip-flop but for the body stages of the
search queue, which shift through their data pins (section Scan). A chain holds flip-flops of one clock only and at most 600 of them.
Clock gates are ``sg13g2_slgcp_1`` cells inside the wrapper
``sap_clock_gate``, with the test enable driven by ``scan_en``. A wide register
group that loads on one enable sits behind a gate of its
own instead of a hold multiplexer: each search queue stage, each shading row,
the weight generator's step registers, each lane's accumulators and beam
outputs, and the wide groups of the fit, the sums, the search, the detector
and the configuration block. A gate whose registers have a reset value also
opens during reset.

Resets
------

Each clock domain has one active-low reset, taken from its asynchronous port
by a two-flop synchronizer inside the wrapper ``sap_reset_sync``.
``core_rst_n`` resets the core domain of the top and, through its own
synchronizer inside each partition, every partition. The core synchronizers'
flops have no asynchronous clear and sample the port, so the core domain
enters reset at the second ``core_clk`` edge after ``core_rst_n`` falls and
leaves it at the second edge after it rises. ``reg_rst_n`` resets the
register-port front end only, asserted asynchronously and released by its
synchronizer. In ``test_mode`` each synchronizer output is taken from the
reset port, so that scan controls every reset. No port accepts a transfer
while the logic behind it is in reset.

The core reset is taken at an edge because the beam tables keep their words
through it. Every register that drives a beam table's enable, write, address
or data pins is then cleared just after a ``core_clk`` edge, and those pins
settle within the cycle, as timed paths, instead of moving at whatever time
``core_rst_n`` falls. The crossing of ``core_rst_n`` itself ends in the first
flop of each synchronizer, and the second flop gives it a cycle to resolve.
The top and a partition can enter reset one cycle apart, and every signal
between them still changes only after an edge.

========== ================================ =========================================
Reset      Minimum length                   Reason
========== ================================ =========================================
core_rst_n 40 core_clk cycles (391 ns)      a request already acknowledged by the core
                                            is seen withdrawn by the core before release
reg_rst_n  32 reg_clk cycles (1.28 us)      the longest configuration access (at most
                                            64 core cycles) and both synchronizer
                                            delays end inside the reset
========== ================================ =========================================

A reset of ``core_rst_n`` alone clears every partition and the top's core
domain: the element counters, snapshot buffers' state, gate-valid flops,
search queues, sounding stores' state, counters and registers. Strobes are
then ignored until software sets ``CONTROL.strobe_enable``, which it must do
between pings so that all four sectors count the same physical ping as ping 0.
A register access whose request the front end still holds is performed after
the reset ends, possibly a second time, and is acknowledged once.

A reset of ``reg_rst_n`` alone clears the front end's request, acknowledge and
state, but not its held address, data and write flag. The access in flight may
or may not complete in the core and gets no ``reg_ack``. After release the
front end raises no request until it has seen the synchronized core
acknowledge low. Because ``reg_rst_n`` lasts at least 32 register cycles, the
core has then finished any access it had started. A ``reg_req`` still held
when the reset ends is taken as a new access.

Clock, resets, ``scan_en``, ``test_mode`` and the scan ports are buffered,
never registered, on their way from the top's pins to the partitions.

Partition sap_sector
====================

Units and data flow
-------------------

Data flows from the sector port on the south edge to the sounding port on the
north edge through five units.

=========================== ====================== ==================================================
Unit                        Module                 Function
=========================== ====================== ==================================================
snapshot buffer             sap_snapshot_buffer    input delay, element count, 64x64 SRAM holding two snapshots
weight generator            sap_weight_gen         phase accumulation, sine/cosine table, shading registers
MAC lanes                   sap_mac_lane           one complex multiply-accumulate lane per half-aperture
amplitude detector          sap_detector           amplitude, bottom-echo gate, gate-valid flops, search queue
zero-phase-crossing search  sap_zpc_search         series store read path, cross product, phase, fit
=========================== ====================== ==================================================

The partition also contains the series store (``sap_series_store``, two
1024x64 banks), the beam table (``sap_beam_table``, one 256x32 SRAM and its
arbiter), the configuration port and registers (``sap_sector_config``) and the
sounding output register.

Sector input and ping start
---------------------------

The sector port carries one element pair per accepted beat
(``sec_valid`` and ``sec_ready`` both 1 on a rising ``core_clk`` edge).

=============== ====== ======================================
Field           Bits   Meaning
=============== ====== ======================================
a_i             15:0   element of half-aperture A, in phase
a_q             31:16  element of half-aperture A, quadrature
b_i             47:32  element of half-aperture B, in phase
b_q             63:48  element of half-aperture B, quadrature
=============== ====== ======================================

A ping of sector s starts at a strobe on ``txs_strobe[s]`` at the top, which
is a cycle in which the pin is sampled 1 after being sampled 0. The first beat
accepted at the sector port in or after that cycle is element 0 of snapshot 0
of the ping. The element index then counts accepted beats modulo 32, and each
32nd beat completes a snapshot.

The strobe reaches the partition exactly ``STROBE_LATENCY`` = 4 cycles after
the top samples its pin, with its ping number on ``txs_ping``. The partition
delays every accepted beat, with its data, by the same 4 cycles before the
element counter. The strobe and the delayed beats therefore meet in the order
in which the top's pins saw them. In edges: if the top samples
``txs_strobe[s]`` at 1 on edge e0 and at 0 on the edge before, the partition
samples its ``txs_strobe`` at 1 on edge e0 + 4, for one cycle. A beat accepted
at edge e reaches the element counter at edge e + 4, where a strobe of the
same edge takes effect first. Beats accepted before the first strobe after
reset are discarded. A strobe discards the elements of an unfinished snapshot.

Snapshot buffer
---------------

The 64x64 snapshot RAM holds two snapshots, one in each half (address bit 5).
A snapshot is complete when its 32 element pairs are written, and it is then
beamformed from its half while the next snapshot fills the other half. Each
half carries a tag: the ping number, the snapshot index within the ping
(``sidx``, 0 to 255, saturating) and whether it is snapshot 0 of its ping.
``sec_ready`` is low only when no half is free for the next element, allowing
for the beats in the delay line, and while the partition is in reset. A write
of an arriving element pair has priority over the lanes' read of the
single-port RAM, and the lanes stall for that cycle.

Weight generator
----------------

For beam b (0 to 63) and element n (0 to 31) the weight generator forms

.. code-block:: text

   step    = beam table word b, bits 15:0               (unsigned)
   phase   = (n * step) mod 65536
   p       = phase >> 8                                  (8 bits)
   q       = p[7:6],  r = p[5:0]
   sin, cos from the table T[i] = round(32767 * sin(pi/2 * i/64)), i = 0..64:
     q = 0:  sin =  T[r],      cos =  T[64-r]
     q = 1:  sin =  T[64-r],   cos = -T[r]
     q = 2:  sin = -T[r],      cos = -T[64-r]
     q = 3:  sin = -T[64-r],   cos =  T[r]
   w_re    = (shade[n] * cos)  >>> 16
   w_im    = (shade[n] * -sin) >>> 16

``shade[n]`` is the unsigned 16-bit register ``SHADE[n]``. The 32 shadings are
registers in the weight generator, so the beam table needs only three accesses
in each 32-cycle beam slot. The same weight serves both half-apertures,
because each half's beam is formed about its own phase centre.

MAC lanes
---------

Lane A takes x = (a_i, a_q) and lane B takes x = (b_i, b_q) of each element.
For each beam each lane computes

.. code-block:: text

   p_re   = x_i * w_re - x_q * w_im
   p_im   = x_i * w_im + x_q * w_re
   acc    = sum over n = 0..31 of p            (38-bit)
   beam_i = sat16(acc_re >>> 20),  beam_q = sat16(acc_im >>> 20)

Beams are formed in order 0 to 63. With ``LANES`` = 1 a snapshot takes 2,048
read cycles plus at most 32 stall cycles of its 2,560. ``LANES`` = 2 forms two
beams from each read and halves that. ``LANES`` is set from the first
synthesis, as recorded in the run records.

The finished beam pair ``{B_q, B_i, A_q, A_i}`` (64 bits, same field order as
the sector port) goes to the detector and is written into the series store at
slot ``slot`` of its beam. ``slot`` is the number of snapshots beamformed since
reset before this one, modulo 32, so the first snapshot after reset uses slot
0. It runs on across strobes.

Amplitude detector
------------------

For each beam pair the detector forms the full-aperture amplitude

.. code-block:: text

   amp = |A_i + B_i| + |A_q + B_q|          (18 bits, unsigned)

and runs the beam's gate with the registers ``DET_ON``, ``DET_OFF``,
``DET_BLANK`` and ``WINDOW``. The window length W is ``WINDOW``, or 256 when
``WINDOW`` is 0. For each ping a beam's gate is IDLE, OPEN or CLOSED. For the
beam pair of beam b in snapshot ``sidx`` < W:

==================== ============================================ ==================================
State                Condition                                    Action
==================== ============================================ ==================================
IDLE                 sidx >= DET_BLANK and amp >= DET_ON          OPEN, t0 = sidx, slot0 = slot, len = 1
OPEN                 amp < DET_OFF                                CLOSED, queue a detected entry
OPEN                 otherwise                                    len + 1; at len = 24 CLOSED, queue
CLOSED               any                                          none
==================== ============================================ ==================================

After that step, in the snapshot ``sidx`` = W - 1, an OPEN gate is CLOSED and
queued with the truncation flag, and an IDLE beam is queued as no detection
and counts as CLOSED. A gate that opens in that snapshot is therefore queued
truncated with len 1, and one that reaches len 24 there is not truncated. A
truncated detection is fitted like any other.
Snapshots with ``sidx`` >= W are beamformed and stored but do not reach the
gate.

Snapshots pass the detector in order, each with its ping tag, so old
snapshots still in the buffer or the lanes when a strobe arrives are finished
under the old ping. Before the lanes start the first snapshot of a new ping,
the detector closes the old ping in a sweep over the 64 beams: each beam not
yet CLOSED is queued, in ascending beam order, truncated if OPEN and as no
detection if IDLE. A ping that ends before any of its snapshots is complete
(two strobes close together) is closed by a sweep of its own, in which all 64
beams are queued as no detection. Up to 255 such pings in a row are closed,
each by its own sweep, and a longer run is not allowed. Such a sweep runs
when the sector's next snapshot starts beamforming, so a sector that receives
no data holds up the top's assembly of that ping until data arrives. The lanes wait for the sweeps, which cost at most about 200 cycles
once per ping, and a sweep waits when the queue is full.

Each beam has a gate-valid flop and a done flop. The gate-valid flop says that
the beam's detector word in the beam table belongs to the current ping. Both
are cleared by reset and when the beam passes into a new ping, so state left
in the beam table by an earlier ping or by a reset is never used. A gate opens
at most once per ping. Every ping therefore gives exactly 64 queue entries per
sector, and none is given between reset and the first strobe.

A queue entry holds the kind (detected or no detection), the truncation flag,
the beam, slot0, t0, len and one run bit in place of the ping number. Because
a ping gives exactly 64 consecutive entries and the queue holds 64, it never
holds entries of more than two pings. The run bit flips at the tail when a
pushed entry's ping differs from the one before, and two registers hold the
ping of each run, so the head reads its ping from the register of its run.
Both registers change only on a push that the queue accepts. The pings are
right only while no entry is lost, since two lost entries of one ping would
let a third ping's run take the register of an entry still queued.

The search queue holds 64 entries, and nothing is pushed into a full queue.
The sweeps wait for space. A gate step that queues an entry while the queue
is full writes its word and then keeps the entry until there is space, and
the detector takes no beam pair meanwhile. The beam sequencer holds a beam's
last read while the pair of the beam before is still offered to the detector,
because that read's result would replace the one that the lanes hold. The
lanes, the snapshot buffer and then the element port (``sec_ready``) therefore
wait in turn, and the queue cannot overflow at either LANES setting. The queue
fills only when elements arrive faster than the sample rate or pings are
shorter than a snapshot, since at one snapshot per 2,560 cycles at most 64
entries are queued in a snapshot's time and the search drains one in at most
40 cycles. A sticky status bit records an overflow, should one occur.

Series store
------------

The series store holds the last 32 beam pairs of every beam. The bank is
beam bit 5 (``u_series_bank0_ram`` holds beams 0 to 31,
``u_series_bank1_ram`` beams 32 to 63) and the word address within the bank
is ``{beam[4:0], slot}``. Each beam pair is written once, in its beam slot.
Writes have priority over the search's reads, which then wait a cycle.

A gate is at most 24 samples long, so a closed gate's samples stay in the
store for at least 8 snapshots (20,480 cycles) after it closes, during which
the search reads at most 64 x 24 = 1,536 words.

The read reaches the cross-product register four cycles after its address
register.

======================== ==========================================================
Edge after address reg.  Register
======================== ==========================================================
0                        address register, with the bank select
1                        SRAM address latch (read access)
2                        bank output register, one per bank, at its data pins
3                        merge register, selected by the bank select delayed by two, with three sums
4                        cross-product register (three 33-bit products)
======================== ==========================================================

The 1024x64 macro's clock-to-output time is 7.27 to 7.58 ns at the slow
corner. With 5% OCV, 0.35 ns of uncertainty and 0.32 ns of scan-flop setup
about 1.1 ns remain for clock skew and wire, so each bank's output registers
have no logic ahead of them and stand at the bank's pins, and each bank's
clock pin and its 64 output registers hang on one clock-tree branch.

Every read must reach the cross-product register exactly four cycles after
its address register. A checker bound into each partition in the project's
own run of every bench test (``make series-latency``) follows each read from
its address register to the cross-product register and compares the word.
The sign-off's bench admits no bound checker, so the check runs beside it.

The worst setup slack into each stage, at the slow corner on the sign-off's
parasitics (``make series-stages``, run 24), is given in the following table.

===== =================================================== ====== ===========
Stage Path                                                Ends   Slack (ns)
===== =================================================== ====== ===========
1     address register to A_ADDR and A_MEN of both banks  22     +4.920
2     A_DOUT to bank output register                      128    +1.343
3     bank output register to merge register              99     +2.311
4     merge register to cross-product register            99     +1.315
===== =================================================== ====== ===========

The cross-product register holds the least margin, because of the
multipliers ahead of it, and the bank output registers the next, because of
the macro's clock-to-output time. The merge register also takes the sums of
the three-product cross product, which cost it most of its former margin.

The cross product of a beam pair is ``a * conj(b)``, taken with three real
products ``k1 = b_i * (a_i + a_q)``, ``k2 = a_i * (b_i + b_q)`` and
``k3 = a_q * (b_i - b_q)``, so that its real part is ``k1 - k3`` and its
imaginary part ``k1 - k2``, exactly as with four products. The three 17-bit
sums are formed ahead of the merge register, whose stage has the margin, and
the merge register holds ``a_i``, ``a_q``, ``b_i`` and the sums (99 bits).

Zero-phase-crossing search
--------------------------

The search takes entries from the queue in order. A no-detection entry gives
its sounding at once. For a detected entry with len = L samples the search
reads k = 0 .. L-1 from slot ``(slot0 + k) mod 32`` and computes, per sample,

.. code-block:: text

   c_re = A_i * B_i + A_q * B_q            (33-bit)
   c_im = A_q * B_i - A_i * B_q            (33-bit)

   n  = min(rsb(c_re), rsb(c_im), 17)      rsb: redundant sign bits of a 33-bit value
   x0 = (c_re << n) >>> 17                 (16 bits)
   y0 = (c_im << n) >>> 17

   if x0 < 0:  x = -x0, y = -y0, z = 32768
   else:       x =  x0, y =  y0, z = 0
   for i = 0 .. 11:
     if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan[i]
     else:       x, y, z = x - (y >>> i), y + (x >>> i), z - atan[i]
   phi_k = wrap16(z)

   atan = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

x and y are held in 20 bits, which never overflow. ``rsb`` of 0 and of -1 is
32. The phases are unwrapped and fitted with a straight line by least
squares:

.. code-block:: text

   u_0 = phi_0,   u_k = u_(k-1) + wrap16(phi_k - phi_(k-1))
   Su  = sum u_k,  Sku = sum k * u_k
   Sk  = L(L-1)/2,  Skk = (L-1)L(2L-1)/6
   N   = Sk * Sku - Su * Skk
   M   = L * Sku - Sk * Su

The crossing of the fitted line with zero phase lies N/M samples after the
gate's first sample. If M = 0 the fit fails. Otherwise

.. code-block:: text

   q = sign(N) * sign(M) * min(floor(|N| * 256 / |M|), 65535)
   T = t0 * 256 + q

and the fit fails if T < 0 or T > 65535. A good fit reports T, the crossing
time in snapshots from the ping's start with 8 fractional bits. The fit quality
rewards long and smooth phase ramps:

.. code-block:: text

   R       = sum over k = 2 .. L-1 of |wrap16(phi_k - 2 phi_(k-1) + phi_(k-2))|
   quality = max(0, min(65535, 2048 * L - R))

A failed fit, and a no-detection entry, report T = 0 and quality = 0.

The reads of one entry issue on consecutive free cycles, and the fit of one
entry overlaps the reads of the next. The divider gives one quotient bit per
cycle.

Soundings
---------

Each queue entry gives one sounding on the sounding port (``sdg_valid``,
``sdg_ready``, ``sdg_data``), in queue order. The word is given in the
Cromerel-SAP Interface Specification. A sector therefore delivers exactly 64
soundings per ping, each with its beam and ping number.

Configuration
-------------

The configuration port takes one request at a time. Beam table accesses wait
for a cycle that the datapath leaves free, and every request completes within
64 cycles of its acceptance (``cfg_valid`` and ``cfg_ready`` both 1). A
detector word holds 19 bits, so writes of DETSTATE clear bits 31:19 and reads
return them as 0. The address map is given in the Cromerel-SAP Interface
Specification.

Memories
--------

Each partition holds four SRAM macros and the top holds two. All are the kit's
single-port macros behind the wrapper ``sap_sram_1p``, with BIST inputs tied
inactive, ``A_DLY`` tied to 1 and ``A_BM`` tied high, because every write is a
whole word.

========== ========================= ================================== ==============================
Level      Instance                  Macro                              Use
========== ========================= ================================== ==============================
sap_sector u_snapshot_ram            RM_IHPSG13_1P_64x64_c2_bm_bist     two snapshots of 32 element pairs
sap_sector u_beam_table_ram          RM_IHPSG13_1P_256x32_c2_bm_bist    steering steps and detector state
sap_sector u_series_bank0_ram        RM_IHPSG13_1P_1024x64_c2_bm_bist   series of beams 0 to 31
sap_sector u_series_bank1_ram        RM_IHPSG13_1P_1024x64_c2_bm_bist   series of beams 32 to 63
sap_top    u_sounding_store0_ram     RM_IHPSG13_1P_256x64_c2_bm_bist    soundings of even pings
sap_top    u_sounding_store1_ram     RM_IHPSG13_1P_256x64_c2_bm_bist    soundings of odd pings
========== ========================= ================================== ==============================

The design holds 4 x 4 + 2 = 18 SRAMs and no RM_IHPSG13_1P_2048x64_c2_bm_bist.

Memory enables
--------------

Each SRAM is selected only in the cycles that its schedule names, because
every selected cycle costs the power of an access in every ping. A write is a
cycle with ``A_MEN`` and ``A_WEN`` high, and a read is a cycle with ``A_MEN``
and ``A_REN`` high and ``A_WEN`` low. The wrapper drives ``A_REN`` as the
inverse of ``A_WEN``, so read enable is also high in idle cycles, where it has
no effect while ``A_MEN`` is low. ``A_REN`` must never be high together with
``A_WEN``, because the macro then also drives the written word on ``A_DOUT``.

The write and read cycles of every SRAM are given in the following table.
``A_MEN`` is high in exactly these cycles and ``A_WEN`` in the write cycles
alone, and no cycle holds both a read and a write of the same SRAM.

===================== ======= ===== ================================ ==================================
Instance              Shape   Count Write cycles                     Read cycles
===================== ======= ===== ================================ ==================================
u_snapshot_ram        64x64   4     a beat reaches the element       the lanes read an element
                                    counter, 4 cycles after the
                                    sector port accepts it
u_beam_table_ram      256x32  4     the arbiter grants a detector    the arbiter grants a step read, a
                                    write or a configuration write   detector read or a configuration read
u_series_bank0_ram    1024x64 4     a beam pair of beams 0 to 31     the search's read of beams 0 to 31
                                    is written                       is accepted
u_series_bank1_ram    1024x64 4     a beam pair of beams 32 to 63    the search's read of beams 32 to 63
                                    is written                       is accepted
u_sounding_store0_ram 256x64  1     a sounding of an even ping is    the formatter reads store 0 while
                                    stored                           it streams
u_sounding_store1_ram 256x64  1     a sounding of an odd ping is     the formatter reads store 1 while
                                    stored                           it streams
===================== ======= ===== ================================ ==================================

A store streams from the cycle after the formatter starts its ping until it
becomes empty, one cycle after its last word is taken.

A checker bound to each of the 18 SRAMs compares its pins with this table in
every cycle after reset, and an unknown pin also fails it. It runs in the
project's own run of every bench test (``make memory-enables``), which also
requires a read and a write of every SRAM over the twelve runs. The sign-off's
bench refuses the checker because it reaches inside the design, and the
sign-off also runs that bench on netlists, where these instances are
flattened, so the check runs beside it as the series read latency check does.
``make memory-enables-fails`` recreates the three mutants of section
Verification that change a memory's enables, on copies of the RTL. The
scoreboard alone passes each of them, and the check fails each at the
memories it changes.

Top sap_top
===========

Units
-----

================================ ======================= ==============================================
Unit                             Module                  Function
================================ ======================= ==============================================
register-port front end          sap_reg_frontend        four-phase port on reg_clk, held request fields
register crossing                sap_reg_crossing        request and acknowledge synchronizers
register file and distribution   sap_top_config          top registers, routing of accesses to sectors
strobe pipeline                  sap_strobe_pipe         edge detection, ping numbering, 4-cycle delay
sounding collection              sap_sounding_collect    arbitration of four sounding ports
sounding stores                  sap_sounding_store      assembly by ping, sector and beam
handover                         sap_handover            edge-beam comparison by fit and quality
formatter                        sap_stream_formatter    AXI4-Stream output with skid buffer
================================ ======================= ==============================================

Ping numbering and assembly
---------------------------

The top numbers the counted strobes of each sector from 0, modulo 16, and
ping k is the k-th strobe of every sector. Strobes are counted only while
``CONTROL.strobe_enable`` is 1. The counters are cleared by ``core_rst_n``
alone, so clearing strobe_enable pauses the numbering and does not restart
it. Soundings are
assembled by ping number, sector and beam at store address
``sector * 64 + beam``.

The top tracks the oldest ping still being assembled, k, and accepts
soundings of pings k and k+1. The store for a ping is chosen when its first
sounding arrives. It is store ``ping mod 2`` unless that store is still
streaming or holds a complete ping not yet sent, in which case every sounding
of the ping is discarded and the ping is counted once in ``DROPPED``. The
partitions are therefore never stalled by the stream.

A sounding of a later ping, k+2 or beyond, comes when one sector lags the
others. It is discarded and counted in ``DISCARDED``, and its ping is dropped
and counted once in ``DROPPED``, so that ping is never stored or streamed. The
top counts the soundings of each sector, which come 64 a ping in ping order.
Ping k is finished when every sector has delivered its 64 soundings of it,
whether they were stored or discarded, and k then advances. One sector may lag
the others by at most 15 pings: no sounding of ping k+16 may arrive while ping
k is unfinished, since its 4-bit number would name ping k.

Handover
--------

Beam 63 of sector s overlaps beam 0 of sector s+1, for s = 0 to 2. Once all
256 soundings of a ping are stored, the two soundings of each of the three
pairs are ranked by ``fit_ok`` first and by quality second, and the sounding of
lower rank gets the handover flag. A failed fit or a beam without detection
therefore ranks below every successful fit, including one of quality 0, which
a good fit reports when R is at least 2048 L. On equal rank the flag goes to
beam 0 of sector s+1. The flag of each pair is given in the following table.

=== ============================== ============================== ========================
Row Beam 63 of sector s            Beam 0 of sector s+1           Flagged sounding
=== ============================== ============================== ========================
1   fit failed or no detection     fit succeeded, any quality     beam 63 of sector s
2   fit succeeded, any quality     fit failed or no detection     beam 0 of sector s+1
3   fit failed or no detection     fit failed or no detection     beam 0 of sector s+1
4   fit succeeded                  fit succeeded, unequal quality the one of lower quality
5   fit succeeded                  fit succeeded, equal quality   beam 0 of sector s+1
=== ============================== ============================== ========================

Release 1.0.1 compared quality alone. Because a failed fit and a beam without
detection report quality 0, it flagged beam 0 of sector s+1 where beam 63 had
no good fit and beam 0 a good fit of quality 0, and so kept the empty sounding.
Every other pair is flagged alike under both rules. Release 1.1 changed the
rule by a functional ECO of the top, and from release 2.0 the RTL holds it:
``sap_handover`` also captures ``fit_ok`` of both edge soundings. Ports,
registers, the sounding word and the stream's timing are those of release
1.0.1.

Stream
------

The formatter sends the 256 soundings of a complete ping in address order
(sector 0 beam 0 first) on ``snd_tdata``, with ``snd_tlast`` on the last, and
sets the sector and handover fields. Complete pings are sent in ping order,
so a ping completed before the older one waits in its store. The formatter
sends at most two words in any three consecutive cycles, and with
``snd_tready`` at 1 it sends a ping's 256 words within 384 cycles of its first.
A store becomes empty one cycle after its last word is taken.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``reg_clk``.
The front end holds the access's address, data and write flag in registers
without reset and raises a request to the core through a two-flop
synchronizer. The core performs the access and raises its acknowledge with the
read data held, which returns through a two-flop synchronizer. With
``reg_addr[11]`` at 0 the access goes to sector ``reg_addr[10:9]`` at
configuration address ``reg_addr[8:0]``, through register stages along the
route. With ``reg_addr[11]`` at 1 it goes to the top's registers.

Timing budgets
==============

All targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also
at the fast corner. Port delays count from the mean clock arrival at the
registers.

============== ======== =========== ============ ======================================
Ports          Clock    Input delay Output delay Note
============== ======== =========== ============ ======================================
sec<s>_*       core     3.9 ns      3.9 ns       abutting down-converter
txs_strobe     core     5.2 ns                   transmit-sync strobes
snd_*          core     5.3 ns      5.3 ns       packetizer across the die
reg_*          register 18 ns       18 ns        register port
============== ======== =========== ============ ======================================

Every top port of the core domain is registered within about 100 um of its
pin. The sector ports pass straight through the top to the partitions' south
edge, so the partition's sector budget equals the top's less the top's wire.
Every other partition input comes from a top register placed beside the
partition, and every partition output is registered inside it.

Physical plan
=============

Partition floorplan
-------------------

The partition is a rectangle of 1,250.88 x 1,655.64 um (2,071,007 um2) at
53% starting utilization (cells and macros over the core). The first
floorplan assumed 1,170 x 1,550 um. The outline is derived at every build
from the synthesized netlist, whose 470,908 um2 of cells and 627,870 um2 of
macros give 2,073,166 um2 of core at 53%, with the first floorplan's aspect
ratio kept and the sides snapped to the site and row grid. The snapping
leaves the starting utilization at 53.06% (section Size). The outline
must lie between 2,055,000 and 2,085,000 um2, which catches a change of the
netlist's area, and may not grow past release 1.1's 2,201,172 um2. The four macros stand flush with the east edge, leaving
a logic column about 466 um wide along the west edge. The snapshot RAM is at
the south edge, mirrored so that its pins face north, with the sector pins and
the input delay beside it at the west end of the south edge. The MAC lanes and
the weight generator fill the band above it, and the beam table sits above
them. The two series banks are stacked at the north edge with their pin edges
facing each other across a channel of at least 60 um, bank 1 (R0) flush with
the north edge and bank 0 (MX) below it, so that each data bit's two bank
registers and the merge stand within a few micrometres. The cross-product
register is at the channel's west mouth. All north-edge pins are in the west
column.

Signals use Metal1 to Metal5. Metal1 to Metal4 are blocked over the macros.
The grid has Metal5 straps, which cross the SRAMs' Metal4 supply pins, and
TopMetal1 straps, which carry the partition's supply pins.

Top floorplan
-------------

The top is a rectangle twice as wide as it is high, 5,261.76 x 2,630.88 um
(13,843,059 um2, between the limits of 13,740,000 and 13,940,000 um2, and
under release 1.1's 14,814,213 um2). Its width is at least four partitions
with three channels of 29.76 um and margins
(20 + 4 x 1,250.88 + 3 x 29.76 + 20 = 5,132.80 um). Its height puts the
partitions, a south margin of 37.80 um and a corridor of 60 um into the two
thirds below the keep-out ((37.80 + 1,655.64 + 60) / (2/3) = 2,630.16 um).
Both are snapped up to whole rows and sites at 2:1, and the row of partitions
is centred, with margins of 84.48 um. The four partitions stand
in a row along the south edge, sector 0 at the west, with channels of at most
50 um between them. Each top sector pin lies directly south of its partition's
sector pins. A routing corridor runs along the partitions' north edges, and
the band above it holds the top logic in its west part, beside the west-edge
ports. The keep-out for the process monitor covers the northeast corner, a
fifth of the width by a third of the height, closed to cells and to every
routing layer. The top routes on Metal1 to TopMetal1, and TopMetal2 belongs to
the chip.

Power
-----

The static IR drop limit of 2% per rail is shared as 1.0% inside a partition
and 1.0% in the top, since the drops of the two levels add. The partition's
core rails connect to TopMetal1 straps, 16 per net at release 2.0's
outline, which carry its supply pins. The straps come in VSS and VDD pairs at a pitch of 75.6 um, the
first VSS strap 18 um from the west edge, and the partition holds as many
whole pairs as its width takes, so that both nets have the same count at any
outline. Metal5 straps stand over the SRAMs and cross their Metal4 supply
pins. The top's TopMetal1 straps lie on the partitions' supply pins, so each
partition is fed through the top's grid.

Each level is fed at its own TopMetal1 supply pins in its sign-off. The
partition has 48 TopMetal1 pin shapes per net (its 16 straps, each with a
stub at the north and the south edge). The top has 121 per net on the
partitions' strap lines (64 at the south edge, 52 at the north edge and 5
short pieces between), and the chip's TopMetal2 grid connects to them. The static drops
at the typical corner and the workload's power, from run 24, are given
below with their sum per rail.

========== ================= ================= ================= ==========
Rail       Partition         Top               Sum               Limit
========== ================= ================= ================= ==========
VDD        0.048%            0.079%            0.127%            2%
VSS        0.059%            0.055%            0.114%            2%
========== ================= ================= ================= ==========

Scan
----

Each partition has 12 scan chains that hold its 5,077 flip-flops. The top's own
logic has 8 chains, seven on ``core_clk`` (189 or 190 flip-flops) and the
last on ``reg_clk`` (86), each of one clock and at most 600 flip-flops. The partitions' chains pass to the top's
scan ports unregistered. Chains are stitched by placement after a first global
placement. ``make handoff`` traces every chain in the final netlists and
writes a table of each chain's clock, length, ports and first and last
flip-flop.

Each ``held`` column of a partition's search queue is one scan segment. With
``scan_en`` at 1 every stage's clock gate is open, so the column shifts from
its tail (stage 63) to its head (stage 0) through its own D pins: only the
tail is a scan flip-flop, the 63 stages behind it stay ``sg13g2_dfrbpq_1``,
and a chain enters the column at the tail's scan input and leaves it at the
head's output. Stitching stops on a segment that is not such a shift path,
and every chain check counts a segment's flip-flops in its chain, which then
holds 384 to 469 flip-flops.

Throughput
==========

A partition accepts one snapshot every 2,560 cycles without stalling the
sector port for longer than a snapshot. The testbench's sustained workload
prints ``FIGURE snapshot_cycles N``, the mean core cycles per accepted
snapshot with the sector ports always offering data, which must be at most
2,560.

Size
====

The plan estimated 19,000 cells for each partition and 10,000 for the top's
own logic, about 86,000 placed cells in all, with ceilings of twice these.
The partition synthesizes to 28,167 cells and 470,908 um2 of
standard cells with ``LANES`` = 1, the smallest setting, against 33,433 cells
and 537,463 um2 in release 1.1, and the top's own logic to 4,187 cells. The
estimates are corrected to these figures. They are what the RTL needs, with
no cell added or removed to meet a number.

The cells of each unit are counted by a synthesis that keeps the hierarchy
and optimizes across it (``make size-units``). Its totals exceed the flat
netlist's (28,167 and 4,187 cells) by 0.6% and 2.4%, and the partition's
breakdown is given below with its area and against the plan's estimate.

========================= ========= ======= ========= ========== ==========
Unit                      Instances Cells   Registers Area (um2) Estimate
========================= ========= ======= ========= ========== ==========
sap_zpc_search            1         9,128   984       127,661    5,500
\ sap_zpc_cross           1         4,143   135       45,023
\ sap_zpc_fit             1         1,950   381       33,741
\ sap_zpc_cordic          1         1,924   227       28,513
\ sap_zpc_sums            1         950     169       15,999
sap_mac_lane              2         8,512   512       101,944    5,000
sap_weight_gen            1         4,306   695       68,731     3,000
sap_search_queue          1         2,068   1,802     92,311     2,000 for these four
sap_detector              1         1,411   254       23,086     2,000
sap_series_store          1         657     232       15,317     1,200
sap_snapshot_buffer       1         596     331       18,534     800
sap_beam_sequencer        1         460     135       9,662
sap_sector_config         1         420     131       9,074
sap_beam_table            1         112     0         965
glue and reset            1         657     2         4,772
total                               28,327  5,078     472,058    19,500
========================= ========= ======= ========= ========== ==========

The excess lies in the multipliers, which the estimate counted as narrow.
Each MAC lane forms its complex product with three 16 x 17-bit products and
accumulates into two 38-bit registers. The cross product forms three 16 x
16-bit products, and the fit and the CORDIC need their own wide arithmetic.
The weight generator's shading takes four more multipliers. ``LANES`` = 2
would double the lanes and part of the search and give about 42,000 cells,
over the ceiling.

The top's own logic is smaller than its estimate with every top unit
present, because its data are held in the two sounding stores (macros) and
move in single 64-bit words. Its units are listed below.

========================= ========= ======= ========= ==========
Unit                      Instances Cells   Registers Area (um2)
========================= ========= ======= ========= ==========
sap_sounding_collect      1         1,223   337       24,175
sap_top_config            1         780     433       24,687
sap_stream_formatter      1         601     149       11,494
sap_handover              1         556     210       13,388
sap_sounding_store        1         658     164       12,449
sap_reg_frontend          1         280     82        5,757
sap_strobe_pipe           1         120     84        4,503
sap_reg_crossing          1         4       4         196
glue and resets           1         64      4         670
total                               4,286   1,467     97,319
========================= ========= ======= ========= ==========

After placement, clock-tree synthesis and repair, each partition holds 32,895
placed logic cells and the top 8,149 (fill, tap and antenna cells left out,
``make figures``, run 26), 139,729 in all, 1.62 times the plan's 86,000. Release 1.1
placed 38,845 and 7,906, 163,286 in all.

``make figures`` reports utilization under two names. The starting
utilization is the area of standard cells and macros over the core, by which
the partition outline is sized. It is taken from the floorplan database
(2_1_floorplan), where the core still equals the outline, before scan flops
are swapped in and, in the partition, before the grid takes out the edge
rows. The free-core utilization is the standard-cell area over the core less
macros, partitions and full placement blockages, after the grid (2_3_pdn)
and after placement (3_3_place). Both are given below for each level.

============ ========== ===================== =====================
Level        Starting   Free core, floorplan  Free core, placement
============ ========== ===================== =====================
sap_sector   53.06%     36.12%                37.46%
sap_top      61.91%     2.73%                 3.05%
============ ========== ===================== =====================

The partition's starting utilization equals the figure that the outline
script prints for the synthesized netlist, because its floorplan adds no
cell. The top outline follows from the partition's outline and the
keep-out, not from a utilization target, and its figure is taken by the same
rule. The macros at the top are the four partitions (8,280,849 um2) and the
two sounding stores (186,361 um2). The keep-out is a placement blockage, not
a macro, so its 923,123 um2 stay in the core and count as neither cells nor
macros. The top's floorplan inserts 512 port buffers (3,716 um2), which put
its figure 0.03 points above the 61.83% of the synthesized netlist. The
top's free-core figure is low because its few cells stand in a large band,
corridor and channels.

RTL freeze
==========

Release 2.0's RTL was frozen at commit 812f426, which recovers
standard-cell area with changes that keep every port's behaviour cycle for
cycle (run 22 of the run records). At that commit the partition synthesizes
to 28,085 cells with 470,298 um2 of standard cells and 627,870 um2 of
macros, which set the partition outline of 1,250.40 x 1,655.64 um and, with
the rules of the top floorplan, the top outline of 5,261.76 x 2,630.88 um.
The RTL changed once after it (commit a7464fc), because the sign-off's RTL
reader took the search's two in-flight slots, written on two gated clocks,
for a memory that it could not map. Each slot is now a register of its own,
with the same cycles, and the synthesized cells and area are unchanged.

Release 2.0.1 changes the RTL for four defects of release 2.0 (design review
M1 to M4, commit 0c428f5). The partition then synthesizes to 28,167 cells
and 470,908 um2 of standard cells, which widen its outline to 1,250.88 x
1,655.64 um, and the top outline stays 5,261.76 x 2,630.88 um.

Release 1.0's RTL was frozen at commit 7001770 and changed once after it,
for a failing test (the empty-ping count); its outlines were 1,288.32 x
1,708.56 um and 5,443.20 x 2,721.60 um. The outlines follow the synthesized
area at every build. A later change of the RTL names in its commit the
report, review finding or failing test that calls for it.

Verification
============

The self-checking testbench drives ``sap_top`` at its ports and compares
every stream word with a scoreboard that recomputes it, bit for bit, from
what was driven. One run also compares the stream with vectors written by the
reference model. Its twelve runs are listed below.

=============================== ==========================================================
Run                             What it shows
=============================== ==========================================================
test=workload                   sustained data on all sectors, FIGURE snapshot_cycles
test=vectors                    the stream equals the reference model's vectors
test=strobe_align               strobes 0, 1, 2 and 5 cycles ahead of element 0, a good
                                fit of quality 0 beside a failed or empty edge beam at
                                every pair on both stores, handover rows 2, 4 and 5
test=ping_edges                 echoes across the window end, early and doubled strobes,
                                a 258-snapshot ping with WINDOW 0, tlast through the skid,
                                handover between good fits and beside a failed right beam
test=backpressure               snd_tready low for 1.5 pings, 16 empty pings in a row
test=reg_reset                  reg_rst_n alone in each cycle of a write and a read,
                                handover beside a failed or empty left beam
test=core_reset                 core_rst_n alone in mid-ping and mid-access
test=regmap                     register map, stale detector words, DETSTATE's unlisted
                                bits beside whole STEP and SPARE words, STALLS
test=full_gates                 64 gates of 24 samples closing in one snapshot
test=late_strobe                strobe during the previous ping's last snapshot, sweeps
                                against configuration accesses, one sector without data
                                for three pings (the lagging ping dropped, the rest sent)
test=reset_random (two seeds)   both resets at their minimum lengths from random starts
=============================== ==========================================================

Every run compares the handover flags of each streamed ping with the rule of
section Handover and names the pair, store and row of the rule that fails. The
runs above set each row of that table at every pair on both stores, and a
scene check fails a run whose soundings miss the case that it was built for.
``make handover-case`` runs test=strobe_align on the patched RTL, and
``make handover-case-fails`` passes only if the same run on release 1.0.1's
RTL fails at every pair on both stores, each time with the message of the
first row for a failed or empty beam 63 beside a good fit of quality 0.

The project's own checks add a scan shift through every chain of both
levels, a four-state simulation after reset, the enables of every SRAM in
every bench run, a check of the series banks' clock branches and of the hold
into every SRAM input, flat timing across the hierarchy, a check of each
level's floorplan against its targets, and a strict antenna check of the
merged top's GDS, in which a diode protects a gate only on the layers up to
the one that joins it (``make antenna-strict``). Two more hold what the
bench's build does not reach. ``make lanes2-queue`` builds a partition with
``LANES`` = 2 and offers six pings of element pairs back to back, and requires
64 soundings a ping in beam order, no queue overflow and no snapshot over
2,560 cycles. ``make reset-edge`` traces every enable, write, address and
data pin of the four beam tables back through the synthesized top and requires
that each register on the way, and each clock gate's enable, changes only at
a clock edge when ``core_rst_n`` falls. Each check is seen to fail on a bad
input kept for it.

The sign-off's draws on release 2.0.1's RTL (run 26) leave three mutants
of the partition that neither a port nor a memory pin shows in any cycle of
the bench, read in the RTL as follows:

- bit 37 of a lane's imaginary accumulator inverted: its error cancels over
  the 32 accumulations of a beam, so no port sees it;
- the clock of shading row 1's gate inverted: the row takes a write half a
  cycle from the designed edge, which shows only when that row is written
  while beams are formed, at the cycle where shading takes effect, and no
  run of the bench writes a row then;
- ``cfg_rvalid`` without reset (control logic), which clears at the first
  clock edge of any reset while the top's return stage is still held in it,
  and which drives no memory.

Release 2.0's draws of the top also left two of its control logic: the beam
table's snoop of configuration writes held off, which shows only for a write
of the next beam's steering word, with a new value, between its prefetch and
its start, and the step-ready flag raised in the cycle that the step word is
fetched, which the sign-off's mutant check reported as equivalent (run 25).
No run of the bench makes the first of these cases. Each of the four that
are not equivalent needs a new test in the bench to be caught.

Three more change no port, so the sign-off's bench passes them, but each
changes a memory's enables in every ping. The memory enable check (section
Memory enables) fails each of them:

- A_REN high during a series-bank write, which raises ``A_REN`` together
  with ``A_WEN``;
- a series bank always enabled, which raises its ``A_MEN`` in cycles with no
  read or write of that bank;
- both sounding stores read while one streams, which raises the idle store's
  ``A_MEN`` in cycles that read only the other.
