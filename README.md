# Cromerel-SAP

Cromerel-SAP is the split-aperture bottom-detection processor of a
four-sector multibeam sonar receive ASIC, on IHP SG13G2 at 102.4 MHz. Four
identical sector partitions (`sap_sector`) each form 64 beam pairs per
snapshot from one sector's element data, gate each beam's bottom echo and fit
the zero-phase crossing time of the two half-aperture beams. The top
(`sap_top`) assembles the 256 soundings of a ping, resolves handover between
overlapping edge beams and sends the ping on a 64-bit AXI4-Stream. The series
store of each partition is rebanked from the withdrawn 2048x64 SRAM onto two
1024x64 macros, and no instance of the withdrawn shape remains at any level.

![sap_top layout](doc/figures/sap_top.png)

The picture is the routed top with its four partitions, made by
`make pictures` from the final DEF of run 26 (release 2.0.1). The
keep-out for the process monitor is the empty northeast corner. Both levels
at 2,000 pixels, with the macros, partitions, channels, corridor and
keep-out labelled, are in
[doc/figures/sap_top_large.png](doc/figures/sap_top_large.png) and
[doc/figures/sap_sector_large.png](doc/figures/sap_sector_large.png).

The sign-off is the installed `signoff` command, which the project needs
besides the tools in [tools/](tools/README.rst); only its SIGNOFF PASS counts
as signed off. `make ci` (scripts/ci.sh) is the test command that CI runs.

## Status

Release 2.0.1 mends four defects of release 2.0 (section Release 2.0.1) and
is **signed off**. A fresh clone of commit `bef9dfe`, whose RTL, bench,
constraints, flow and configurations are those of release 2.0.1, with an
empty build folder ran `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (run
26 in runs/): `sap_sector` and `sap_top` each ended SIGNOFF PASS with every
check passing and nothing pending, the top's DRC with the kit's extra rules,
and every own check passed. The run wrote the sign-off record
(runs/signoff.csv, commit `4999ab7`), so its record check had nothing to
compare and printed N/A at both levels. Runs of the sign-off limited to the
checks that give the recorded figures (`--only` lock, design, size,
placement, routing, bench, power, slack, constrained, exceptions,
parasitics, corners, goals and record) then compared the same build with
the committed record, and the record check passed at both levels (15 of 15
items each). The table gives run 26's figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, partition | 102.4 MHz (9.765625 ns) | setup +1.210 ns, hold +0.042 ns | run 26 |
| core clock, top | 102.4 MHz (9.765625 ns) | setup +1.186 ns, hold +0.086 ns (partitions by their views) | run 26 |
| flat timing across the hierarchy | not negative | setup +1.285 ns (slow), hold +0.041 ns (fast) | run 26, make flat-timing |
| snapshot throughput | at most 2,560 cycles | 2,087 cycles | bench workload, run 26 |
| snapshot time at `LANES` = 2, elements back to back | at most 2,560 cycles | 1,920 cycles, 64 soundings a ping, no overflow | run 26, make lanes2-queue |
| partition routed standard-cell area | at most 569,400 um2 (15% below release 1.1's 669,915) | 563,714 um2, 15.9% below | run 26, sign-off `cell_area_um2` |
| partition cells | 28,167 estimate, 38,000 ceiling | 28,167 synthesized, 470,908 um2 | run 26, make size-units |
| top's own cells | 4,187 estimate, 20,000 ceiling | 4,187 synthesized | run 26 |
| placed cells, all levels | about 86,000 planned | 139,729 logic cells (4 x 32,895 + 8,149) | run 26, make figures |
| starting utilization (cells and macros over the core, at the floorplan) | 53% for the partition | partition 53.06%, top 61.91% (partitions and sounding stores as macros, keep-out left in the core) | run 26, make figures |
| free-core utilization (standard cells over the core less macros and blockages) | not specified | partition 36.12% at the floorplan and 37.46% after placement, top 2.73% and 3.05% | run 26, make figures |
| partition outline | 2,055,000 to 2,085,000 um2 (the project's goal), at most 2,201,200 um2 (locked) | 1,250.88 x 1,655.64 um, 2,071,007 um2 | run 26 |
| top outline, 2:1 | 13,740,000 to 13,940,000 um2 (the project's goal), at most 14,814,300 um2 (locked) | 5,261.76 x 2,630.88 um, 13,843,059 um2 | run 26 |
| channels between partitions | at most 50 um | 29.76 um | run 26, final DEF |
| SRAMs | 18, no 2048x64 | 18, no 2048x64 in any netlist, DEF or GDS | run 26 |
| series read to cross product | exactly 4 cycles | every read at cycle 4 in all 12 bench runs | run 26, make series-latency |
| beam table pins when `core_rst_n` falls | change only at a clock edge | 0 of 172 pin bits reach a register cleared at once | run 26, make reset-edge |
| core_clk at port registers (slow) | reported | partition 1.363 to 1.473 ns (skew 0.110), top 2.635 to 2.702 ns (0.067) | run 26, make figures |
| reg_clk at port registers (slow) | reported | 0.751 to 0.755 ns (skew 0.005) | run 26, make figures |
| scan chains | at most 600 flops, one clock | 384 to 455 (partition), 86 to 455 over the top's 56 chains | run 26, make scan-shift |
| static IR drop, VDD | 1.0% a level, 2% summed | 0.037% + 0.087% = 0.124% | run 26 |
| static IR drop, VSS | 1.0% a level, 2% summed | 0.035% + 0.048% = 0.083% | run 26 |
| power at the workload | not specified | partition 23.3 mW, whole design 100.11 mW | run 26 |
| routing, DRC, LVS | clean | clean at both levels, each with the kit's extra rules | run 26 |
| antennas across the partitions' edges | no marker | 0 markers (make antenna-strict) | run 26 |

Release 1.1 (commit `9d7a71d`, run 19) stays signed off as it was; its
figures are in section Release 1.1 below. Release 2.0 (commit `699f2a5`, run
25) was signed off and holds the four defects below.

## Open

| Item | State |
|---|---|
| placed cells | 139,729 logic cells over both levels, 1.62 times the requirements' 86,000 (163,286 in release 1.1); the synthesized partition is 28,167 cells at the smallest `LANES` (specification, section Size) |
| mutant survivors | three need new bench tests (specification, section Verification), all of the partition's draw (28 of 30, 19 of 20): a lane accumulator's bit 37 inverted, which cancels over exactly 32 accumulations, a shading row gate's clock inverted, which shows only for a write of that row while beams are formed, and `cfg_rvalid` without reset. The top's draw (run 26) left three survivors that change only memory enables, which `make memory-enables` fails |
| queue stage hold (design review L1) | partly closed: hold is repaired again on the extracted routes at 0.05 ns, but the sign-off's worst hold in the partition is +0.042 ns (run 26), below the segments' 0.05 ns margin; flat timing +0.041 ns |
| density rules | not run at either level: no metal fill is drawn, which is left to the chip (integration notes) |

## Release 2.0.1

Release 2.0.1 mends four defects of release 2.0 that broke rules of the
interface and design specifications (design review M1 to M4), each with a
test that fails on release 2.0's RTL:

- DETSTATE words read back bits 31:19, which the register map does not
  list. Configuration writes of 0x040 to 0x07F now clear them and reads
  return them as 0 (bench run `regmap`).
- At `LANES` = 2, element pairs faster than the sample rate overflowed the
  search queue, and soundings were lost or took wrong ping numbers. The gate
  step now waits for space and the beam sequencer holds the next beam's last
  read, so `sec_ready` waits instead (`make lanes2-queue`, which builds the
  partition at `LANES` = 2, and `make lanes2-queue-fails`).
- After one sector lagged the others by two pings, the top streamed nothing
  until the ping number came round, 16 pings later. A ping now finishes when
  every sector has delivered its 64 soundings, stored or discarded, and a
  ping with discarded soundings is dropped and counted once (bench run
  `late_strobe`).
- An asynchronous core reset near a clock edge could move the beam tables'
  pins and overwrite a STEP or SPARE word, which must survive the reset.
  The core domain's synchronizers now assert the reset at a clock edge
  (`make reset-edge`, which checks every beam-table pin in the synthesized
  top, and `make reset-edge-fails`).

The documents also settle ten port and register behaviours that they had
left open, and the integration notes give the scan ports' shift budget that
the constraints use (8.0 ns). Both levels were laid out again from the mended RTL (run 26). The
partition grew by 82 synthesized cells and its outline by 0.48 um in
width, and the top's own logic by 294 cells, mostly the count of each
sector's soundings; no ECO was made.

## Release 2.0

Release 2.0 cuts the partition's routed standard-cell area by at least 15%
(at most 569,400 um2 against 669,915 um2) without changing what is seen at
any port, shrinks the partition's outline at the same 53% starting
utilization, and lays out the top again around the four smaller partitions.
Because outlines and pin positions change, the chip must floorplan again.

The handover rule of release 1.1 is now in the sources: rtl/, tb/ and the
model hold it, the top is built from that RTL with its own configuration
signoff/sap_top.toml, and the ECO stage and its patches have left the tree.
The locked bench is release 1.1's. `make handover-case` passes on the RTL,
and `make handover-case-fails` applies a fault patch
(tests/cases/handover_quality_only.patch) that restores release 1.0.1's
comparison by quality alone and must fail at each of the six pairs and
stores. Both run in CI.

The partition's timing views for the top and the flat timing now read the
parasitics of each level's final DEF from the sign-off's extractor, as the
hand-off's SPEF does. On release 1.1's partition the slow view's worst setup
slack is then 1.361 ns, the sign-off's figure (1.291 ns with the router's
own extraction before), and flat timing of release 1.0.1's top gives setup
+1.367 ns and hold +0.085 ns.

The recovery came in four steps (runs 22 and 23). The first takes
registers and arithmetic out of the RTL while every port stays the same in
every cycle: whole products in the MAC lanes, clock gates in place of hold
multiplexers on wide register groups, a run bit in place of the ping in
each search queue stage, one pipeline stage less ahead of the lanes, whole
shading products, shared detector fields and a cross product of three real
products. The second gives the partition's clock tree leaves of
`sg13g2_buf_2` spanning up to 100 um. The third keeps the search queue's
body stages as plain flip-flops that shift through their data pins in scan,
so only each column's tail is a scan flip-flop and every flip-flop is still
on a chain; the chain tables count those plain flip-flops. The fourth lets
up to eight constant memory pins share a tie cell, where repair had given
each of 730 pins its own. A shorter search queue was not taken, since it
delivers soundings earlier, which ports would see (design review K1).

The RTL of release 2.0 was frozen at commit `812f426` and changed once
after it, where the sign-off's RTL reader could not map the search's two
in-flight slots (commit `a7464fc`). The outlines follow from it by the
specification's rules: partition 1,250.40 x 1,655.64 um at 53.05% starting
utilization, top 5,261.76 x 2,630.88 um, each with its range as a goal of
the project's sign-off configuration beside the locked maximum. The golden
vectors gained a case that catches one more of the partition's mutants.

Run 23 built both levels at THREADS=8 from commit `90098a1`, whose
sources, flow and configurations equal those of the release commit
`44e5cfa`. The release run of `44e5cfa` from a fresh clone then stopped
after 138 s at `make check-bank-branch`, before any sign-off check: the
clock tree's new `sg13g2_buf_2` leaves, spanning up to 100 um, had also
gone into the series banks' branches, whose registers then arrived 33 to
80 ps after the bank's A_CLK, over the branch's 40 ps. Run 23 had not run
the steps that `make signoff` runs between the partition's build and its
sign-off. The branches now keep leaves of `sg13g2_buf_4` within 60 um
(commit `9167e90`), and hold is repaired again on the extracted routes at
the segments' 0.05 ns margin ahead of the load repair (design review L1,
commits `57f0b34` and `062700e`).

Run 24 built both levels of commit `062700e` at THREADS=8, passed the bank
branch check, ran the sign-off with `--record`, which wrote
runs/signoff.csv (commit `e490d63`), and ran every own check:

| Figure | Release 1.1 | Release 2.0 (run 24, the same bytes in run 25) |
|---|---|---|
| partition routed standard-cell area, sign-off `cell_area_um2` | 669,915 um2 | 565,128 um2 (-15.6%; target at most 569,400) |
| partition synthesized | 33,433 cells, 537,463 um2 | 28,085 cells, 470,298 um2 |
| partition outline | 1,288.32 x 1,708.56 um | 1,250.40 x 1,655.64 um |
| top outline | 5,443.20 x 2,721.60 um | 5,261.76 x 2,630.88 um |
| partition setup / hold | +1.361 / +0.094 ns | +0.900 / +0.040 ns |
| top setup / hold | +1.451 / +0.085 ns | +1.452 / +0.097 ns |
| flat timing setup / hold | +1.366 / +0.088 ns | +1.044 / +0.042 ns |
| snapshot throughput | 2,087 cycles | 2,087 cycles |
| power at the workload, partition / design | 30.6 / 128.75 mW | 24.2 / 103.26 mW |
| placed logic cells, all levels | 163,318 | 139,216 |
| static IR drop VDD, partition + top | 0.065% + 0.108% | 0.048% + 0.079% |
| static IR drop VSS, partition + top | 0.042% + 0.084% | 0.059% + 0.055% |
| mutants, partition all / control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 |

The partition's whole sign-off passed (DRC, LVS, gate-level simulation,
power and mutants included). The top passed every check but DRC in one run,
and DRC with the kit's extra rules in a run of its own (8,743 s). Every own
check passed on the same build (63
minutes): flat timing, scan shift through all chains, the four-state run,
strict antenna (0 markers), the withdrawn shape, series latency and stages,
memory enables, figures, excerpts, the hand-off with its constraint check,
repeat and comparison, each with its failing case. `make handoff-compare`
finds all 32 files different from release 1.1, each with its reason, and
the hand-off records in doc/handoff/ are this build's. Run 23's top DRC had
checked the partition's GDS in full, the kit's memories inside it too,
because it started while the partition's sign-off was still running; the
memories' own Metal1 pin shapes off the 5 nm grid gave its 14,336 markers
(runs/r24_release_candidate.rst).

The release commit `699f2a5` (VERSION 2.0, with run 24's record) then ran
`make signoff RELEASE=1 THREADS=8` from a fresh clone with an empty build
folder (run 25): SIGNOFF PASS at both levels at the release bars with the
record check, every own check passing, in 206 minutes, on layouts with the
bytes of run 24's. The top's mutant draw at the release bars caught 28 of
30 and 18 of 20; of its survivors, three change only memory enables, which
`make memory-enables` fails, and one, the beam table's snoop of
configuration writes held off, needs a locked-bench test (specification,
section Verification).

Release 1.1 still rebuilds from its commit `9d7a71d` (`make signoff` there
makes the ECO). Its sign-off compares the project with the locked files of
that release, which differ from release 2.0's (the locked bench, the
die-area goals and the ECO's limits), so `signoff lock` and `make signoff`
of that commit fail against the locked files of release 2.0.

## Release 1.1

Release 1.1 corrects the top's handover rule. Each overlapping pair of edge
beams (sector s beam 63 and sector s+1 beam 0, on each sounding store) is
now ranked by fit_ok first and by quality second, so a beam without a good
fit no longer takes the handover flag from a good fit of quality 0
(interface specification, section Sounding word). Ports, register map,
sounding word layout, stream timing and throughput are as in release 1.0.1.

The change was a functional ECO on release 1.0.1's routed top (run 18):
283 cells removed, 315 added (12 fit_ok registers, 301 cone cells, 2 fanout
buffers), no start cell moved, 852 nets rerouted, the partitions' views
unchanged. Its RTL, bench and model changes were patches applied to a copy
of the locked sources, and the ECO'd top had its own sign-off configuration
with a frozen table against the released top.

Release 1.1 is commit `9d7a71d`, which sets VERSION to 1.1. A fresh clone
of it with an empty build folder ran `make signoff RELEASE=1 THREADS=9`
(run 19): the rebuilt partition and base top equalled release 1.0.1's
manifest, `sap_sector` and `sap_top_eco` each ended SIGNOFF PASS at the
release bars with the record check and nothing pending (the top's frozen
check: 315 cells added, 283 removed, none resized or moved, 852 nets
rerouted; its DRC with the kit's extra rules), and every own check passed on
the ECO'd top, in 242 minutes. `make handoff-compare` found the partition's
16 hand-off files equal to release 1.0.1's and each of the top's 16 files
different with its reason. Its manifest is kept as
doc/handoff/manifest-1.1.txt.

## Release 1.0.1

Release 1.0.1 corrected the hand-off views and changed no RTL and no layout:
the GDS, LEF and netlists of both levels kept the bytes of release 1.0.

- The constraints are delivered in standard SDC commands that load no
  script, one file for each mode and corner, with the reference pin that
  the sign-off's helper picks on the final layout at that corner written
  out. `make handoff-sdc-check` reads each in a timer with only the hand-off
  files and compares its worst setup and hold slacks and endpoints with the
  project's files read as the sign-off reads them (within 1 ps, with a
  failing case in CI).
- The SPEF files come from the sign-off's extractor (OpenROAD, from the
  final DEF) and carry the maximum and minimum RC capacitances scaled by
  1.12 and 0.88 under the standard unit line. A second hand-off from the
  same databases gives every file the same bytes (`make handoff-repeat`).
- The specification gives the cycles in which every SRAM may be enabled,
  and a checker at each of the 18 memories holds every bench run to them
  (`make memory-enables`); the three surviving mutants that changed only
  enables now fail it.
- `make figures` reports the starting utilization as the requirements
  define it beside the free-core measure, and no make target is defined
  twice.

Release 1.0.1 is commit `e004823`. A fresh clone of it with an empty build
folder ran `make signoff RELEASE=1` (run 17): `sap_sector` and `sap_top`
each ended SIGNOFF PASS at the release bars, with the die-area limits and
the record check and nothing pending, and every own check passed, in
254 minutes. Its failing-case recipes for the series latency and memory
enables piped the bench's runs into `head`, which could fail under
unbuffered output; commit `66bc12e` mended them, and release 1.1 holds the
mend.

## Release 1.0

Release 1.0 is commit `709a2ce`, which sets VERSION to 1.0. It contains the
RTL and testbench, the constraints by mode, the flow and its own checks, the
specification, interface specification, design review and integration notes,
and the targets that build the hand-off views (`make handoff`). A fresh clone
of that commit with an empty build folder ran `make signoff RELEASE=1`
(run 16): `sap_sector` and `sap_top` each ended SIGNOFF PASS at the release
bars, with the die-area limits and the record check and nothing pending, and
every own check passed, in 110 minutes. Its figures equal those of run 15 in
the table above. At the release bars the kit's extra DRC rules are left out
of the partition's run (over 10,000 cells); they passed on the same GDS in
run 15. Open at the release are the items of the table above: the placed
cell count against the plan, the density rules left to the chip with the
metal fill, and the constraint files' use of the sign-off's helper script,
which release 1.0.1 corrects.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. The tools of
synthesis, layout, simulation and equivalence, with their versions, are
listed in [tools/README.rst](tools/README.rst). `build/` is a link to a folder
outside the checkout.

The test command, which CI runs, is

    make ci

It runs the model's self-check and the golden vectors,
`signoff run --only lock,design,bench,coverage,mutants` on the partition and
on the top beside the flow checks, the partition's flow through placement
with the floorplan check and the equivalence proof, the top's placement with
its floorplan check, the failing cases of both floorplan checks, the
withdrawn-shape count, the scan shift and four-state simulations, the series
read latency and the memory enables over every bench run, the failing cases
of the strict antenna check, the read latency and read stages, the memory
enables, the GDS count, the chain tracing, the hand-off constraints and the
manifest comparison, `signoff run --early` on both levels, the handover
case (`make handover-case handover-case-fails`), the search queue of a
two-lane partition (`make lanes2-queue lanes2-queue-fails`) and the beam
tables' pins at a core reset (`make reset-edge reset-edge-fails`), and ends
with a count of passed and failed checks.
On a clean clone of commit `bef9dfe` with an empty HOME and unbuffered
Python output it passed 28 of 28 in 1,422 s, beside run 26's sign-off.

Which check runs where: CI runs the function checks of both configurations
and the flow up to placement; the layouts, the whole sign-off of each level
and the own checks on the routed levels run only in `make signoff`.

`make BLOCK=sap_sector final` builds the partition to GDS, `make abstract`
its views for the top, and `make BLOCK=sap_top final` the top. `make signoff`
rebuilds every level from the checkout, runs the sign-off of `sap_sector`
and of `sap_top` and then `make own-checks` on both levels (flat timing,
scan shift, four-state run, strict antenna check, withdrawn shape in the
GDS, series read latency and stage slack, memory enables, the two-lane
search queue, the beam tables' pins at a core reset, cells by unit,
figures, sign-off excerpts, and the hand-off views with their constraint
check, repeat and comparison, each with its failing case).
`make signoff RELEASE=1` runs the sign-off at the release bars.
`make handoff` writes the hand-off views under build/handoff/ and checks
their constraints against the project's (`make handoff-sdc-check`),
`make handoff-repeat` builds them a second time from the same databases and
compares every file, `make handoff-compare` holds every file to release
2.0's manifest (doc/handoff/manifest-2.0.txt) and fails on a file that
differs without a reason in doc/handoff/changes-2.0.1.txt, and `make
handoff-record` copies the manifest and chain tables into doc/handoff/.
`make pictures` writes the layout pictures in doc/figures/, also at 2,000
pixels with the macros labelled. Both levels' GDS are written without time
stamps, so a rebuild from the same database gives the same file.

`make check-floorplan` holds a placed level to its floorplan: the partition
(`BLOCK=sap_sector`) or the top (`BLOCK=sap_top`), with VDD and VSS straps
in equal counts at both. `make check-floorplan-fails` and
`make check-floorplan-top-fails` pass only when the check fails on the
partition's and the top's bad case in tests/cases/.
`make outline-trial OUTLINE_SCALE=0.85` lays out the partition's netlist at
the outline that 85% of its cell area would give, makes the partition's
abstract from its placement and places the top on it, with both floorplan
checks, under build/trials/outline_0.85. The scale is for trials only, and
`make signoff RELEASE=1` refuses it.

## Documents

- [Design specification](doc/spec.rst)
- [Interface specification](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Run records](runs/README.rst)
