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
`make pictures` from the final DEF. The keep-out for the process monitor is
the empty northeast corner.

## Status

The partition `sap_sector` is **signed off**: its whole sign-off ended
SIGNOFF PASS on commit `5add82f` (run 9 in runs/, figures in
runs/signoff.csv). The top `sap_top` is routed and merged with its
partitions, and its whole sign-off on commit `34b0acb` (run 10) passed every
check that finished; its DRC deck was still running when the work stopped, so
the top has no verdict and the design is **not yet signed off** as a whole. The own checks (scan shift through all 56 chains, four-state run,
bank clock branches, SRAM-input hold, flat timing, floorplan check) pass on
the same builds.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, partition | 102.4 MHz (9.765625 ns) | setup +1.366 ns, hold +0.011 ns | partition sign-off |
| core clock, top | 102.4 MHz (9.765625 ns) | setup +2.012 ns, hold +0.736 ns (partitions by their views) | top sign-off, run 10 |
| static IR drop, top | 1.0% | passes | top sign-off, run 10 |
| LVS, top | clean | clean | top sign-off, run 10 |
| flat timing across the hierarchy | not negative | setup +1.372 ns (slow), hold +0.037 ns (fast) | make flat-timing |
| snapshot throughput | at most 2,560 cycles | 2,087 cycles | bench workload |
| partition cells | 19,000 planned, 38,000 ceiling | 33,433 synthesized | runs/r01, r08 |
| top's own cells | 10,000 planned, 20,000 ceiling | 3,867 synthesized | runs/r04 |
| SRAMs | 18, no 2048x64 | 18, 0 instances of the 2048x64 at both levels | withdrawn count |
| partition outline at 53% | derived | 1,286.88 x 1,704.78 um | runs/r01 |
| top outline, 2:1 | derived | 5,412.96 x 2,706.48 um | runs/r04 |
| channels between partitions | at most 50 um | 29.76 um | runs/r04 |
| scan chains | at most 600 flops, one clock | 460 to 461 (partition), 86 to 188 (top) | make scan-shift |
| series read to cross product | 4 cycles | 4 cycles, bank registers +1.36 ns | runs/r06 |
| static IR drop, partition | 1.0% | 0.067% | partition sign-off |
| partition power | not specified | 30.6 mW at the workload | partition sign-off |
| routing, DRC, LVS, partition | clean | clean, with the kit's extra rules | partition sign-off |

## Open

| Item | State |
|---|---|
| top DRC | the kit's deck had not finished on the 14.6 mm2 top (seven of its eight parts with no marker, runs/r10) |
| top DRC extra rules | left out as at a release (reason in signoff/sap_top.toml); 7 of their 8 parts gave no marker on an earlier top layout (runs/r07) |
| partition cell count | 75% over the plan's estimate, within the ceiling (runs/r01) |

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3. The tools of
synthesis, layout, simulation and equivalence, with their versions, are
listed in [tools/README.rst](tools/README.rst). `build/` is a link to a folder
outside the checkout.

The test command, which CI runs, is

    make ci

It runs the model's self-check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition's flow through placement with the floorplan
check and the equivalence proof, the top's placement, the withdrawn-shape
count, the scan shift and four-state simulations with their failing cases,
and `signoff run --early` on both levels, and ends with a count of passed and
failed checks.

`make BLOCK=sap_sector final` builds the partition to GDS, `make abstract`
its views for the top, and `make BLOCK=sap_top final` the top. `make signoff`
rebuilds every level from the checkout, runs the sign-off of each and the
own checks, and builds the hand-off views (`make handoff`, under
build/handoff/).

## Documents

- [Design specification](doc/spec.rst)
- [Interface specification](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Run records](runs/README.rst)
