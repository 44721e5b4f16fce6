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
`make pictures` from the final DEF.

## Status

The partition's whole sign-off passes every check except `record`, which
needs a run with `--record` that is listed below as open. The top has been
routed, and its whole sign-off has not yet been run. The design is therefore
**not signed off**. The figures below come from commit `7becf85` and its
builds; each names its run record in runs/.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 102.4 MHz (9.765625 ns) | met, setup +1.318 ns, hold +0.059 ns at sign-off | partition sign-off |
| setup slack, top's own logic | not negative | +1.89 ns routed (flow) | runs/r04 |
| snapshot throughput | at most 2,560 cycles | 2,087 cycles | bench workload |
| partition cells | 19,000 planned, 38,000 ceiling | 33,197 | runs/r01 |
| top's own cells | 10,000 planned, 20,000 ceiling | 3,867 synthesized, 6,418 placed | runs/r04 |
| SRAMs | 18, no 2048x64 | 18, 0 instances of the 2048x64 | withdrawn count |
| partition outline at 53% | derived | 1,286.88 x 1,704.78 um | runs/r01 |
| top outline, 2:1 | derived | 5,412.96 x 2,706.48 um | runs/r04 |
| channels between partitions | at most 50 um | 29.76 um | runs/r04 |
| scan chains | at most 600 flops, one clock | 460 to 461 (partition), 86 to 188 (top) | scan shift |
| static IR drop, partition | 1.0% | passes | partition sign-off |
| routing | no violation | 0 (partition sign-off), 0 (top flow) | runs/r03, r04 |
| DRC and LVS, partition | clean | clean | partition sign-off |

## Open

| Item | State |
|---|---|
| partition `record` | runs/signoff.csv needs a whole run with `--record` |
| top whole sign-off | not yet run |
| flat timing across the hierarchy | script written, not yet run on the final levels |
| series bank clock branch (review R10) | in work |
| surviving mutants | each is being answered by a better test |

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
its views for the top, and `make BLOCK=sap_top final` the top.

## Documents

- [Design specification](doc/spec.rst)
- [Interface specification](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Run records](runs/README.rst)
