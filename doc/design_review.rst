==========================
Cromerel-SAP Design Review
==========================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, and again
in a second round on the cases below S1 to S6. Each row gives the failing
case, its severity, the fix and the test or run that covers it. Runs of the
testbench are named by their plusargs. A row whose test has not yet passed is
listed in tb/pending or signoff/pending with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The strobe passes top registers and the sector data none, so with the
       strobe in the cycle of element 0 the first beats fall into the old
       count and every snapshot mixes two sample instants.
     - serious
     - Element 0 is defined at the top's pin. The strobe latency is fixed at
       4 cycles and the partition delays accepted beats by the same 4 cycles.
     - ``test=strobe_align``: strobe 0, 1, 2 and 5 cycles ahead of element 0,
       back-to-back and spaced beats
   * - R2
     - A beam open at the window end, a double echo, or a doubled or early
       strobe gives 63 or 65 soundings, and assembly by count misaligns every
       later ping.
     - serious
     - A gate opens once per ping and is closed and queued at the window end
       or at the next ping. Soundings carry their ping number and the top
       assembles by ping, sector and beam. A ping with no complete snapshot
       gives 64 no-detection soundings.
     - ``test=ping_edges``: echo across the window end, mid-water target,
       early strobe, doubled strobe
   * - R3
     - Dropping at completion lets ping k+2 overwrite ping k while it is still
       streaming.
     - serious
     - The store is chosen at a ping's first sounding, and a busy store drops
       the whole ping, counted once.
     - ``test=backpressure``: snd_tready low for 1.5 pings, DROPPED reads 1
   * - R4
     - A register reset alone in mid-handshake writes data nobody sent, or
       pairs an access with an old acknowledge.
     - serious
     - The held fields have no reset, the front end waits for the
       acknowledge low after reset, and an access in flight gets no reg_ack.
     - ``test=reg_reset``: reg_rst_n in each cycle of a write and a read
   * - R5
     - Detector state in the beam table survives reset, and is unknown at
       power-up.
     - serious
     - A gate-valid flop per beam, cleared by reset and at each new ping. No
       sounding between reset and the first strobe.
     - ``test=core_reset``; the four-state simulation after reset
   * - R6
     - Registering the scan and test inputs of the partitions breaks scan
       shift and resets them in test mode.
     - serious
     - Clock, resets, scan_en, test_mode and scan ports are buffered, never
       registered, into the partitions.
     - scan shift simulation through every chain of the top
   * - R7
     - The single-port beam table cannot also supply a shading word every
       cycle.
     - serious
     - The 32 shadings are registers in the weight generator. The beam table
       needs three accesses per beam slot.
     - ``test=workload``: FIGURE snapshot_cycles and STALLS of every sector
   * - R8
     - The register map left no address for the top's registers.
     - serious
     - 9-bit configuration addresses per sector, reg_addr[11] selects the top.
     - ``test=regmap``
   * - R9
     - Series samples can be overwritten before the search reads them.
     - serious
     - A gate is at most 24 samples, so samples stay 8 snapshots after the
       gate closes.
     - ``test=full_gates``: all 64 beams close 24-sample gates in one snapshot
   * - R10
     - The series-store read margin is about 1.1 ns, not 1.5 ns.
     - minor
     - Bank outputs registered at the pins, each bank and its registers on
       one clock-tree branch.
     - routed setup slack of the bank output registers, in runs/
   * - R11
     - SRAM input hold padding was in no estimate.
     - minor
     - Counted in the estimates; A_BM tied high.
     - routed hold into every SRAM input at both corners, in runs/
   * - R12
     - The outline assumed 17.5 um2 per cell.
     - minor
     - The outline is derived from the measured cell area at the first
       synthesis.
     - derivation in the Cromerel-SAP Design Specification, Physical plan
   * - R13
     - The period ratio was stated the wrong way round.
     - minor
     - The sample period is 2,560 core periods.
     - none needed
   * - S1
     - A strobe during the previous ping's last snapshot cleared the gates
       while beams 32 to 63 of the old snapshot were still to come.
     - serious
     - Snapshots carry their ping. Old snapshots finish under the old ping,
       and a sweep closes it before the new ping's snapshot 0 enters the
       lanes.
     - ``test=late_strobe``
   * - S2
     - The slot restarted at each strobe, so the new ping overwrote series
       samples still queued for the search.
     - serious
     - The slot counts snapshots since reset and runs on across strobes.
       Each queue entry holds its gate's first slot and length.
     - ``test=late_strobe``
   * - S3
     - Beats accepted while the strobe travelled to the partition were
       written into the old snapshot.
     - serious
     - Accepted beats are delayed by the strobe latency ahead of the element
       counter.
     - ``test=strobe_align``
   * - S4
     - A core reset between the sectors' strobes of one ping misaligns the
       ping numbers of the sectors until the next such reset.
     - serious
     - After a core reset strobes are ignored until software sets
       CONTROL.strobe_enable between pings.
     - ``test=core_reset``
   * - S5
     - A one-cycle reg_rst_n lets the front end raise a new request while the
       core still performs the old one, which then answers the new request.
     - serious
     - reg_rst_n lasts at least 32 register cycles, which covers the longest
       access and both synchronizers, and the held fields have no reset.
     - ``test=reg_reset``, ``test=reset_random``
   * - S6
     - An access interrupted by core_rst_n alone had no defined end, so the
       master could wait for ever.
     - serious
     - The held request is performed after the core reset and acknowledged
       once. core_rst_n lasts at least 40 core cycles.
     - ``test=core_reset``, ``test=reset_random``

Closure and release findings
============================

A reading of the signed-off design, its records and its scripts found the
cases below. Each row gives the case, the change or run that answers it, and
where its figures stand. Runs are numbered as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - ID
     - Case
     - Answer
     - Run or check
   * - C1
     - The specification's outline limits (die area of each level) were not
       in the project's copies of the limits.
     - The limits were copied. The partition outline follows the netlist's
       area at every build, and the limit catches a change of it.
     - ``signoff run --only lock``; goals in run 15
   * - C2
     - The two levels were signed off in separate runs on different commits,
       and without the record check.
     - One ``make signoff`` from a fresh clone with an empty build folder
       rebuilds both levels, signs off each with the record check and runs
       the own checks.
     - run 15
   * - C3
     - No record named the worst paths of either level or across the
       partition boundary.
     - Worst setup and hold path per level and mode, and the worst flat paths
       in both directions across the boundary, each with what would be tried
       next.
     - run 15, ``make signoff-excerpt``, ``make flat-timing``
   * - C4
     - The partition's hold slack was +0.011 ns with no named cause.
     - The path ran into the series banks' A_DIN, whose clock branch arrives
       late and whose hold time is 0.32 ns. Hold repair now treats the
       memories' clock pins with 0.15 ns of uncertainty: +0.094 ns in the
       partition, +0.088 ns flat.
     - run 15
   * - C5
     - The top's IR drop had no figure, and neither level's feed points were
       stated.
     - Drops of both levels and their sum per rail, and the feed points, in
       the specification's power section.
     - run 15
   * - C6
     - No utilization, placed cell count, or clock skew and insertion delay
       at the port registers was reported.
     - ``make figures`` on the final databases of both levels.
     - run 15
   * - C7
     - The specification still gave the plan's 19,000 and 10,000 cells.
     - Corrected estimates with a breakdown by unit from a hierarchical
       synthesis, and the reasons.
     - ``make size-units``
   * - C8
     - CI took 16 to 29 minutes.
     - The two levels' function runs go beside the flow checks.
     - CI time in the README
   * - D1
     - Nothing measured the series read latency; a five-cycle pipeline with
       matching control would pass the scoreboard.
     - A checker bound into each partition follows every read over every
       bench test. Its failing case is the five-cycle variant.
     - ``make series-latency-fails`` in CI
   * - D2
     - The merged top GDS was not searched for the withdrawn macro.
     - The count reads structure and reference names of each GDS, with a
       failing case.
     - ``make withdrawn-gds``, ``make withdrawn-gds-fails``
   * - D3
     - The hand-off had one SPEF a level and no scan chain description, and
       the top's Liberty was built without the partitions' views.
     - SPEF at maximum, nominal and minimum RC, Liberty at three corners with
       the partitions' own, SDC of both modes, chain tables and a manifest.
     - ``make handoff``, ``make handoff-chains-fails``
   * - D4
     - The integration notes did not say what the chip must provide and do.
     - The integration notes were rewritten for the chip team.
     - Cromerel-SAP Integration Notes
   * - D5
     - The layout pictures were too small to read.
     - Both levels at 2,000 pixels with macros, partitions, channels,
       corridor and keep-out labelled.
     - ``make pictures``

Hand-off findings
=================

A reading of release 1.0 as the chip team receives it found the cases
below. Run 17 is the release run of 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - ID
     - Case
     - Answer
     - Run or check
   * - E1
     - The delivered SDC files sourced the sign-off's helper script from its
       installation, which a chip team's timer can't read.
     - Each mode is delivered at each corner in standard commands, with the
       reference pin that the script picks on the final layout at that
       corner. A check compares each with the project's file as the
       sign-off reads it: equal to the picosecond.
     - ``make handoff-sdc-check``, ``make handoff-sdc-fails`` in CI
   * - E2
     - The maximum and minimum RC parasitics differed from the nominal file
       only in their unit line.
     - Scaled capacitances under the standard unit line. The SPEF now comes
       from the sign-off's extractor, since the router's gave the
       partition's worst setup path 70 ps less slack than the sign-off.
     - run 17, Cromerel-SAP Integration Notes
   * - E3
     - Two extractions of one layout were said to differ in about a hundred
       values, so the manifest could not confirm a rebuild.
     - Repeated extractions of one layout gave the same bytes, by the
       router at 1, 4, 9 and 12 threads and by OpenROAD at 4, 8 and 9, and
       two separate builds of the partition gave byte-equal databases. The
       difference could not be made again, and its two extractions were not
       recorded. OpenROAD's date line is emptied, and a second hand-off from
       the same databases is compared file by file.
     - ``make handoff-repeat`` in run 17
   * - E4
     - The README set the 53% starting utilization beside a different
       measure.
     - Starting utilization (cells and macros over the core, at the
       floorplan) and free-core utilization are both reported, each named.
     - ``make figures``
   * - E5
     - make warned of overriding recipes for three of the top's targets.
     - Each target is defined once, with the top's script and stream blocks
       as variables.
     - ``make -n signoff``
   * - E6
     - The bench did not state when a memory may be enabled, so three
       surviving mutants that enable memories in every ping would pass as
       real defects.
     - The specification gives every SRAM's enable cycles, and a checker at
       each of the 18 memories holds every bench run to them. The three
       mutants fail it.
     - ``make memory-enables-fails`` in CI

Release 1.1 findings
====================

Working one case through the handover rule of release 1.0.1 found the
defect H1, which release 1.1 corrects by a functional ECO on the released
top. The plan of that ECO was then reviewed against the requirements, the
released RTL, bench and flow, and the sign-off's notes on ECOs, which gave
G1 to G5. The ECO's record is run 18.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Sector 1 beam 63 has no detection (fit_ok 0, quality 0) and sector 2
       beam 0 a good fit of quality 0. The qualities are equal, so release
       1.0.1 flags sector 2 beam 0, the only valid crossing of the overlap,
       and keeps the empty sounding.
     - serious
     - Each pair is ranked by fit_ok first and by quality second.
       sap_handover captures write_data[51] beside the quality by the
       capture gates that exist, as an ECO on the released top.
     - ``+test=strobe_align``; ``make handover-case handover-case-fails``
       in CI; run 18
   * - G1
     - Only the case of H1 separates the two rules, and the bench already
       had twelve runs, the sign-off's maximum.
     - serious
     - The separating case is made at all three pairs on both stores inside
       strobe_align, and strobe_align, ping_edges and reg_reset hold every
       row of the rule at every pair on both stores. Every streamed ping is
       checked against the rule in every run.
     - ``make handover-case-fails`` (release 1.0.1's RTL fails at 6 of 6
       pairs and stores), ``make handover-case`` in CI
   * - G2
     - The ECO removes the old comparator cells, which frozen placement
       reports, and each capture gate's leaves hold up to eight sinks, so a
       new sink on a full leaf breaks the fanout limit and a new clock
       buffer changes the tree. A resized start cell moves at legalization.
     - serious
     - The removed cells and the twelve new sinks are listed under the
       frozen table's exceptions, named from the start netlist. Each new
       register joins a leaf of its own gate with room, or the gate's net,
       so no clock cell is added. No start cell is resized, and the new
       cells take free sites or fillers' sites, so none moves.
     - sign-off of sap_top_eco: frozen, electrical and goals
       (cells_moved 0) in run 18
   * - G3
     - The own checks and the hand-off read build/sap_top/6_final.* and
       build/signoff/sap_top, which stay the base top, and runs/signoff.csv
       had no sap_top_eco row, so the record check stopped at the release
       bars.
     - serious
     - Every own check and the hand-off read the top named by the
       Makefile's delivered-top variables, which is the ECO'd top, and the
       sap_top_eco rows are recorded by a --record run.
     - the release run of 1.1
   * - G4
     - A third function run of a whole top pushes CI past 20 minutes,
       while the released top's bench runs on locked inputs that can no
       longer change.
     - moderate
     - CI runs only the lock and design checks of the released top, and
       bench, coverage and mutants on the ECO's configuration.
     - CI (scripts/ci.sh)
   * - G5
     - The layout stamps hash every ``flow/sap_top/*.tcl`` and the thread
       count, so an ECO script there would rebuild the base top from its
       floorplan.
     - moderate
     - The ECO's scripts lie in flow/sap_top_eco/, and the ECO holds the
       rebuilt base top's GDS, and the partition's GDS and LEF, to release
       1.0.1's manifest before it starts, at THREADS=9.
     - ``make eco-base-check`` within ``make eco-top``

Release 2.0 findings
====================

The plan of release 2.0, which recovers standard-cell area in the partition
and lays out the top again around smaller partitions, was read against the
requirements, the released scripts and the locked limits, which gave J1 to
J5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - A partition cut by 7.6% to 20% of its cell area at synthesis gets an
       odd count of TopMetal1 straps from the fixed pitch and offset (17 VSS
       and 16 VDD at 1,242.72 um), and the top's grid, which joins the
       straps in pairs, stops at its grid stage on the first such landing.
     - serious
     - The partition's grid lays down whole VSS and VDD pairs at any width.
       The CI floorplan check holds strap pairs at both levels and the
       top's 2:1 die, channels, keep-out and pin edges, with a failing case
       for each level.
     - run 21 (trials from 0% to 25% less cell area), ``make
       check-floorplan-top-fails`` and the top's check in CI
   * - J2
     - A bench added beside the locked one does not count at a release, and
       nothing may be pending there, while the locked bench already has
       twelve runs. Three new survivors that change only pins in the top's
       draw of 30 put it below its bar, so the release fails while CI
       passes.
     - serious
     - Every RTL step runs the locked bench and both levels' mutant draws
       as the release judges them, with the run list in designs/ and
       nothing pending, and is kept only where both draws stay within
       their bars.
     - the recovery's record (bench and mutants of each RTL step) and the
       release run of 2.0
   * - J3
     - Locked maxima of 2,210,000 and 14,880,000 um2 would let a later
       change give the whole recovery back.
     - moderate
     - The locked maxima are release 1.1's outlines, and from the RTL freeze
       each configuration adds the new outline's range as a goal of its
       own.
     - the goals of the release run of 2.0
   * - J4
     - 15% at synthesis is 80,619 um2, while 15% routed is 100,515 um2. The
       scan flops' extra area and the clock tree stay with every flop kept,
       so a recovery of 15% in combinational logic alone lands near 12%
       routed.
     - moderate
     - The routed figure binds, and the recovery is planned from the routed
       area by class, where flip-flops with their scan and tree share hold
       56%.
     - run 20 (area by unit and by class) and the recovery's record
   * - J5
     - Release 1.1 rebuilds from its commit but no longer passes the locked
       files of release 2.0, so its sign-off fails there.
     - moderate
     - The README says that release 1.1 rebuilds from its commit and that
       its sign-off compares the locked files of that release.
     - README, section Release 2.0

The recovery's plan (its RTL changes and the floorplans at the new size)
was then read by a reviewer with no part in it, against the same rules and
the plan's trial RTL, which gave K1 to K4. The queue run bit, the single
pipeline stage, the gated register groups, the arithmetic identities, the
shared detector fields and the floorplans at the new outline were worked
through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The changes that keep every port cycle-exact give about 9 to 12%,
       not 15%. Only a shorter search queue reaches 15%, and it delivers
       each sounding earlier: with a depth of 32, a store that
       ``snd_tready`` empties within those 32 cycles keeps ping k+2, which
       release 1.1 drops, so ``DROPPED`` counts differently.
     - serious
     - The queue keeps its depth. The shortfall stands open with its
       attempts and causes in the recovery's record, and a further attempt
       on the queue's storage follows.
     - run 22 and the README's open table
   * - K2
     - The cross product's three-product form was set aside because the
       series-latency checker compares four products, but the checker is
       not locked. Its 17-bit pre-adders take 2.64 ns, and the product
       stage has +1.400 ns.
     - moderate
     - The cross product takes three products, the sums are formed ahead
       of the merge register (35 flops more, about 4,300 um2 saved net),
       and the checker compares the three products.
     - ``make series-latency series-latency-fails``, ``make
       series-stages``
   * - K3
     - Two entries of ping B lost to an overflow let ping C's first push
       take the run register of ping A while A's last entry waits at the
       head, which is then reported as ping C. The run registers also
       changed on a push that the full queue dropped.
     - minor
     - The run registers change only on a push that the queue accepts, and
       the specification states that the run bit holds only while no entry
       is lost (an overflow is recorded by its sticky bit).
     - bench runs ``ping_edges`` and ``backpressure`` (the run-bit mutant
       fails them)
   * - K4
     - The partition's worst hold path moved to ``cfg_*`` into the
       configuration request registers, now behind a clock gate whose
       branch arrives 0.086 ns after the port's reference clock: +0.081 to
       +0.085 ns in the trial, against +0.088 ns in flat timing of release
       1.1.
     - minor
     - Flat timing judges the paths across the partition's edge at the
       fast corner.
     - ``make flat-timing`` in run 22

The third attempt of the recovery changes the scan architecture: the search
queue's body stages stay plain flip-flops that shift through their data
pins. It was read by a reviewer with no part in it, which gave L1 to L3.
Shift, capture, chain rules, fault coverage and equivalence were worked
through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Hold repair leaves a segment stage alone where its slack reaches
       0.05 ns, but 77 stage inputs end below that after routing, the worst
       +0.032 ns at the fast corner (``g_stage[62].held[0]`` to
       ``g_stage[61].held[0]``), and no flow step checks them again.
     - moderate
     - Partly closed. After the detailed route is extracted, hold is
       repaired again at the segments' 0.05 ns margin, before the load
       repair (commits 57f0b34 and 062700e): every endpoint then holds by
       0.050 ns on the router's extraction. The touched nets are routed
       again, after which 19 stage inputs hold by less than 0.05 ns on the
       router's extraction (worst +0.045 ns) and the sign-off's worst is
       +0.040 ns (``g_stage[37].held[4]`` to ``g_stage[36].held[4]``). The
       sign-off's hold check holds them at 0 ns and passes.
     - sign-off slack of run 22 (+0.032 ns) and run 24
   * - L2
     - A stage gate whose test enable comes through one inverter stays shut
       in shift, yet stitching accepted it, since its search for scan_en
       passed any cell.
     - minor
     - The test enable must reach scan_en through buffers and an even
       number of inverters, and the case stops stitching.
     - ``make stitch-fails`` in CI
   * - L3
     - The specification said that every flip-flop is a scan flip-flop, and
       the hand-off chain tables do not say that some chains hold plain
       flip-flops that shift only while scan_en opens their gates.
     - minor
     - The specification states the segments. The chain tables count each
       chain's plain flip-flops in a column of their own, under a note that
       they shift only while scan_en opens their gates (commit bfd228f).
     - specification, section Scan; ``make handoff`` (chain tables of both
       levels)

Release 2.0 was then read against the interface and design specifications,
which gave M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - DETSTATE[b] stores and reads back bits 31:19, which the register map
       does not list: a write of 0xFFFFFFFF to 0x045 reads 0xFFFFFFFF.
     - minor
     - Configuration writes of 0x040 to 0x07F clear bits 31:19, and reads
       return them as 0.
     - ``test=regmap``
   * - M2
     - At ``LANES`` = 2 with element pairs offered faster than the sample
       rate, the gate step pushes into a full search queue, which drops the
       entry. Soundings are lost and later ones take wrong ping numbers.
     - serious
     - The gate step keeps its entry until the queue has space, and the
       beam sequencer holds a beam's last read while the beam before is
       still offered, so the element port waits instead.
     - ``make lanes2-queue lanes2-queue-fails``
   * - M3
     - Soundings of ping k+2, sent while one sector lags, are discarded and
       counted toward no ping, so that ping never finishes and the stream
       stops until the ping number comes round, 16 pings later.
     - serious
     - Ping k finishes when every sector has delivered its 64 soundings of
       it. A ping with discarded soundings is dropped and counted once.
     - ``test=late_strobe`` (lagging sector)
   * - M4
     - An asynchronous ``core_rst_n`` that falls near a ``core_clk`` edge
       while the detector writes its word moves the beam table's enable,
       write and address pins at that edge, and the macro can write a
       STEP or SPARE word that must survive the reset.
     - serious
     - The core domain's synchronizers assert the reset at a clock edge, so
       every register that drives a beam table's pins is cleared just after
       an edge.
     - ``make reset-edge reset-edge-fails``
