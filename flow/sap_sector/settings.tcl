# ============================================================================
# settings.tcl : sector partition settings by flow stage
# ============================================================================

set top              sap_sector
set sdc_func         constraints/sap_sector.sdc

# ============================================================================
# Floorplan
# ============================================================================

set utilization      53
set plan_width       1170
set plan_height      1550
set min_logic_column 300
set bank_channel     64.26
set table_gap        18.90
set macro_halo       4.0

# Macros by master name and, for the two banks, by instance name
set snapshot_master  RM_IHPSG13_1P_64x64_c2_bm_bist
set table_master     RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_master      RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank0_pattern    *bank0*
set bank1_pattern    *bank1*

# The banks' outputs reach their registers with nothing between
set held_output_pins [list $bank_master A_DOUT*]

# ============================================================================
# Pins
# ============================================================================

set south_ports      {sec_valid sec_ready sec_data*}
set pin_layer        Metal4
set pin_edge_margin  10.0

# ============================================================================
# Routing
# ============================================================================

set signal_layers    Metal2-Metal5
set top_signal_layer Metal5

# ============================================================================
# Grid
# ============================================================================

set rail_width       0.44
set strap_tm1_width  3.2
set strap_tm1_pitch  75.6
set strap_tm1_offset 18.0

# Memory straps close enough to cross every segment of a memory's supply
# pins, of which VDDARRAY! on the smallest memory is only 18.9 um tall
set strap_m5_width   2.0
set strap_m5_spacing 5.56
set strap_m5_pitch   15.12
set strap_m5_offset  2.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains      12
set scan_first_chain 0
set scan_last_clock  ""
set stitch_prepare   ""
set scan_chain_limit 600
set scan_enable      scan_en
set test_mode        test_mode
set scan_in_port     scan_in
set scan_out_port    scan_out

# First stages of synchronizers, which end no chain
set sync_first_stage {*reset_sync*stage1* *sync2*stage1*}

# Shift registers that scan through their own D pins, by flop name. Each of
# the search queue's columns shifts from its tail to its head while scan
# enable opens every stage's clock gate, so only the tail needs a scan flop.
set scan_segments    {u_search_queue.g_stage*.held*}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set place_seed       1

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin     0.0
set hold_margin      0.1

# Hold repair leaves a scan segment's stage alone where its slack reaches
# this margin (setup.tcl)
set segment_hold_margin 0.05

# The memories' inputs are repaired against 0.15 ns of hold uncertainty
# instead of 0.05 ns. With the clock's own 0.05 ns they ended at +0.011 ns
# in sign-off, the late bank branches and a 0.32 ns hold time leaving them
# the least room in the block.
set memory_hold_uncertainty 0.15
