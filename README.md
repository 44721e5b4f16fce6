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

Both levels are **signed off**. The partition `sap_sector` ended SIGNOFF PASS
on commit `657ee6f` (run 11 in runs/), and the top `sap_top`, with the four
partitions merged into its GDS, on commit `25ca1ff` (run 13) and again on
`07e9dfa` (run 14), whose flow scripts rebuild the same files byte for byte;
the figures of both levels are in runs/signoff.csv, and the figures below
come from those commits. The own checks (scan shift through all 56 chains,
four-state run, bank clock branches, SRAM-input hold, flat timing, floorplan
check, strict antenna check of the merged top) pass on the same builds.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, partition | 102.4 MHz (9.765625 ns) | setup +1.366 ns, hold +0.011 ns | partition sign-off, run 11 |
| core clock, top | 102.4 MHz (9.765625 ns) | setup +1.504 ns, hold +0.096 ns (partitions by their views) | top sign-off, run 14 |
| flat timing across the hierarchy | not negative | setup +1.372 ns (slow), hold +0.037 ns (fast) | make flat-timing |
| snapshot throughput | at most 2,560 cycles | 2,087 cycles | bench workload |
| partition cells | 19,000 planned, 38,000 ceiling | 33,433 synthesized | runs/r01, r08 |
| top's own cells | 10,000 planned, 20,000 ceiling | 3,853 synthesized | top sign-off, run 14 |
| SRAMs | 18, no 2048x64 | 18, 0 instances of the 2048x64 at both levels | withdrawn count |
| partition outline at 53% | derived | 1,286.88 x 1,704.78 um | runs/r01 |
| top outline, 2:1 | derived | 5,412.96 x 2,706.48 um | runs/r04 |
| channels between partitions | at most 50 um | 29.76 um | runs/r04 |
| scan chains | at most 600 flops, one clock | 462 to 463 (partition), 86 to 188 (top) | make scan-shift |
| series read to cross product | 4 cycles | 4 cycles, bank registers +1.36 ns | runs/r06 |
| static IR drop | 1.0% at each level | partition 0.067%; top passes | sign-off, runs 11 and 14 |
| power at the workload | not specified | partition 30.6 mW, design 128.9 mW | sign-off, runs 11 and 14 |
| routing, DRC, LVS | clean | clean at both levels, with the kit's extra rules | sign-off, runs 11 and 14 |
| antennas across the partitions' edges | no marker | 0 markers (make antenna-strict) | runs/r11 |

## Open

| Item | State |
|---|---|
| partition cell count | 75% over the plan's estimate, within the ceiling (runs/r01) |
| partition hold slack | +0.011 ns at sign-off, met at every corner but thin (runs/r09) |
| density rules | not run at either level: no metal fill is drawn, and the sign-off configurations do not ask for the kit's density rules (runs/r13) |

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
the strict antenna check on its failing case, and `signoff run --early` on
both levels, and ends with a count of passed and failed checks.

`make BLOCK=sap_sector final` builds the partition to GDS, `make abstract`
its views for the top, and `make BLOCK=sap_top final` the top. `make signoff`
rebuilds every level from the checkout, runs the sign-off of each and the
own checks (among them `make antenna-strict` on the merged top, about a
quarter of an hour), and builds the hand-off views (`make handoff`, under
build/handoff/). Both levels' GDS are written without time stamps, so a
rebuild from the same database gives the same file, and the top's sign-off
finds the partition's passing run for it.

## Documents

- [Design specification](doc/spec.rst)
- [Interface specification](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Run records](runs/README.rst)
