===========================================
Run 6: sap_sector with series bank branches
===========================================

The partition of run 3 was built again from floorplan to GDS with 4 threads.
Each series bank now has a clock branch of its own (review finding R10), the
hold slack into every SRAM input is recorded (review finding R11), and the
grid stays inside the outline. The abstract was written again from the
routed design, and the layout part of the sign-off (slack, clocks,
electrical, routing, placement, grid, antenna and macros) passed.

Cause
=====

The tree of run 3 was built over all 5,534 sinks at once. The 64 output
registers of each bank were spread over about 20 leaves, which they shared
with the other bank's registers and the merge registers. The first buffer
common to a bank's A_CLK and its registers was on the second level of the
tree and clocked 3,102 other sinks, and A_CLK arrived up to 59 ps before its
registers.

The core reached the die edge, so the rails of the south and north rows lay
across it. Their via stacks to TopMetal1, and the straps drawn out over
them, reached 0.63 um beyond the outline (0.31 um on Metal5 and 0.22 um on
Metal1). The abstract took these shapes as obstructions, and its Metal1
cover ran over the open band that it keeps along the edges at the pins.

Fix
===

Each bank's sinks are found by query: A_CLK and the flip-flops whose D pin
an A_DOUT pin drives directly, one per data output. Before the main tree, a
root buffer (``sg13g2_buf_16``) is inserted on these 65 sinks, 8 um into the
channel from the bank's clock pin, and the tree builder gives it a subtree
with a skew limit of 20 ps. Root and subtree are marked dont_touch, and the
main tree then takes the root as one sink. Left to the main tree's limit of
150 ps, the tree builder puts A_CLK alone on a leaf, which runs 40 to 120 ps
ahead of the registers even under a dedicated root.

The first rebuild lost the input buffer of scan chain 6 to the setup repair
after the tree, and the sign-off's port buffer check failed on
``scan_in[6]``. The buffers at the scan ports are now kept as they are from
the tree stage on.

The south and north rows are taken out before the grid is built, the core is
drawn in by one row (3.78 um) at both edges, and the TopMetal1 straps end at
the die edge. No grid shape lies outside the die, and the abstract's
obstructions all lie within the outline. The core loses 9,730 um2 (0.4%).

Results
=======

Arrivals are the latest at the slow corner and the earliest at the fast
corner, on the layout tool's extraction of the routed design. The offset is
the arrival at A_CLK less that at each register.

===================================== ======================= =====================
Figure                                Run 3                   Run 6
===================================== ======================= =====================
sinks behind the branch, not a bank's 3,102 (both banks)      0
cells of the branch                   none                    24 (bank0), 23 (bank1)
bank0 register spread, slow / fast    49 / 27 ps              12 / 4 ps
bank1 register spread, slow / fast    46 / 26 ps              14 / 7 ps
bank0 A_CLK offset, slow              -58 to -9 ps            -11 to +1 ps
bank0 A_CLK offset, fast              -29 to -2 ps            -9 to -4 ps
bank1 A_CLK offset, slow              -59 to -13 ps           -12 to +2 ps
bank1 A_CLK offset, fast              -30 to -4 ps            -5 to +1 ps
setup slack, bank0 registers (slow)   +1.329 ns               +1.371 ns
setup slack, bank1 registers (slow)   +1.335 ns               +1.358 ns
setup slack, routed (slow, func)      +1.329 ns               +1.358 ns
hold slack, routed (fast, func)       +0.078 ns               +0.060 ns
sign-off setup / hold slack           +1.318 / +0.059 ns      +1.241 / +0.042 ns
main tree latency, at the tree        1.445 to 1.542 ns       1.395 to 1.523 ns
main tree skew, at the tree           97 ps                   128 ps
clock buffers                         1,248                   1,309
hold buffers                          213                     314
router violations                     0                       0
===================================== ======================= =====================

By the layout tool's timing the bank1 registers still hold the partition's
worst setup slack. The sign-off's timer puts its worst setup path from the
merge register ``rd_data[54]`` to the cross-product register. The main
tree's larger skew goes with about 100 more hold buffers.

Worst routed hold slack into the SRAM inputs, in ns:

================== ====== =========== =========== =========== ===========
Macro              Pins   Slow run 3  Slow run 5  Fast run 3  Fast run 5
================== ====== =========== =========== =========== ===========
u_snapshot_ram     A_ADDR 0.286       0.284       0.087       0.072
u_snapshot_ram     A_DIN  0.365       0.222       0.160       0.097
u_snapshot_ram     A_MEN  0.348       0.478       0.078       0.122
u_snapshot_ram     A_WEN  1.052       0.573       0.365       0.177
u_snapshot_ram     A_REN  0.980       0.549       0.355       0.183
u_beam_table_ram   A_ADDR 0.269       0.544       0.115       0.188
u_beam_table_ram   A_DIN  0.236       0.117       0.078       0.060
u_beam_table_ram   A_MEN  1.328       1.339       0.494       0.484
u_beam_table_ram   A_WEN  1.050       1.333       0.398       0.496
u_beam_table_ram   A_REN  1.033       1.291       0.373       0.468
u_series_bank0_ram A_ADDR 0.410       0.454       0.137       0.142
u_series_bank0_ram A_DIN  0.260       0.274       0.097       0.091
u_series_bank0_ram A_MEN  1.681       1.753       0.640       0.642
u_series_bank0_ram A_WEN  1.906       2.072       0.726       0.783
u_series_bank0_ram A_REN  1.951       2.024       0.733       0.786
u_series_bank1_ram A_ADDR 0.576       0.333       0.206       0.099
u_series_bank1_ram A_DIN  0.262       0.287       0.098       0.106
u_series_bank1_ram A_MEN  0.919       0.789       0.331       0.274
u_series_bank1_ram A_WEN  2.592       1.861       0.985       0.709
u_series_bank1_ram A_REN  2.596       1.828       0.974       0.705
================== ====== =========== =========== =========== ===========

The sign-off's timer finds the worst hold of the partition at the snapshot
RAM's inputs, at +0.042 ns.

Checks
======

``make check-bank-branch`` walks every clock path of a bank's 65 sinks up to
the port. It fails if the cell where these paths part clocks any other sink,
if A_CLK and one of its registers differ by more than 40 ps in arrival at
either corner, or if the registers' setup slack at the slow corner is
negative. On the routed design of run 3 it failed for both banks.
``make check-bank-branch-fails`` moves bank0's register on ``A_DOUT[0]`` onto
the clock net of the nearest other register, and the check must then fail
for bank0 alone. ``make sram-hold`` prints the worst hold slack by macro, pin
group and corner, and fails if any is negative or untimed.

Not checked
===========

The new layout netlist was not proved against the RTL, and the scan shift
and gate-level runs were not repeated on it. DRC, LVS, IR drop and the rest
of the sign-off were not run. The top was not rebuilt on the new abstract.
Whether the top's router reaches the sector pins was not tried. Over the
sector pins the abstract's Metal4 cover starts 0.32 um inside the south
edge, where the pins' own wires run.
