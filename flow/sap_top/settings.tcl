# ============================================================================
# settings.tcl : top settings by flow stage
# ============================================================================

set top              sap_top
set sdc_func         constraints/sap_top.sdc
set sdc_shift        constraints/sap_top_shift.sdc

# The top's views hold the partition's abstract beside the memory views
set views            $results/views

# ============================================================================
# Outline
# ============================================================================

set partition_master sap_sector
set partitions       {u_sector0 u_sector1 u_sector2 u_sector3}
set aspect           2.0
set channel          30.0
set max_channel      50.0
set edge_margin      20.0
set south_rows       10
set corridor         60.0

# Keep-out of the process monitor, as shares of the die from its northeast
# corner
set keepout_width    0.2
set keepout_height   [expr {1.0 / 3.0}]
set keepout_margin   1.0

# ============================================================================
# Macros
# ============================================================================

set macro_halo       4.0

# Sounding stores side by side, this far from the west edge
set memory_master    RM_IHPSG13_1P_256x64_c2_bm_bist
set memory_west      200.0
set memory_gap       30.0

# ============================================================================
# Pins
# ============================================================================

set scan_ports       {scan_en test_mode scan_in* scan_out*}
set sector_pin_layer Metal4
set pin_edge_margin  20.0

# West-edge pin groups from the north end of the band, each with the length
# of edge it takes, and the gap between groups. The stream stands level with
# the sounding stores, which feed its registers.
set west_pin_groups {
  {snd_*}                                 180.0
  {reg_*}                                 210.0
  {core_clk core_rst_n reg_clk reg_rst_n} 40.0
  {txs_strobe*}                           40.0
}
set west_pin_gap     100.0

# Pins six Metal3 tracks apart, so that the registers beside them find room
set pin_distance     2.52

# ============================================================================
# Routing
# ============================================================================

# Metal1 carries the rails and the cells' pins; TopMetal2 belongs to the chip
set signal_layers    Metal2-TopMetal1
set top_signal_layer TopMetal1

# ============================================================================
# Grid
# ============================================================================

# The TopMetal1 straps lie on the partitions' supply pins, so their width and
# pitch are the partition's
set rail_width       0.44
set strap_tm1_width  3.2
set strap_tm1_pitch  75.6

# The grid stops its own straps some 4 um short of the partitions' pins. The
# straps laid on the pins reach past the partitions' edges to meet them, and
# stay clear of the vias on the rail below.
set strap_overlap    5.0

set strap_m5_width   2.0
set strap_m5_spacing 5.56
set strap_m5_pitch   15.12
set strap_m5_offset  2.0

# ============================================================================
# Scan
# ============================================================================

# The top's chains follow the partitions' 48 on the scan ports, after its
# port registers have moved into their fences, and the last is the register
# clock's, as the shift constraints time it
set scan_chains      8
set scan_first_chain 48
set scan_last_clock  reg_clk
set stitch_prepare   flow/sap_top/scan_prepare.tcl
set scan_chain_limit 600
set scan_enable      scan_en
set test_mode        test_mode
set scan_in_port     scan_in
set scan_out_port    scan_out

# First stages of synchronizers, which end no chain
set sync_first_stage {*_sync.stage1* *_sync.g_edge.stage1* *_sync.g_async.stage1*}

# Shift registers that scan through their own D pins: none
set scan_segments    {}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set place_seed       1

# Core-domain ports are registered this close to their pins. Their registers
# and port buffers stand in fences beside the pins, a few ports to a fence,
# each fence as wide as given and at most so full.
set register_reach   100.0
set fenced_ports     {{txs_strobe*} {snd_*}}
set fence_ports      8
set fence_width      60.0
set fence_margin     10.0
set fence_density    0.6

# ============================================================================
# Timing repair
# ============================================================================

# Of the hold margin into the sounding stores, the detailed route and
# sign-off's fast corner, which takes the least RC, use up to 0.15 ns
set setup_margin     0.0
set hold_margin      0.2
