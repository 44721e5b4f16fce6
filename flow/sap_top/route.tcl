# ============================================================================
# route.tcl : top port buffers, partition diodes and routing
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/sap_top/procs.tcl
open_stage 4_cts
set_propagated_clock [all_clocks]

# ============================================================================
# Port buffers
# ============================================================================

# Setup repair takes out buffers that gain no time, a port's buffer among
# them, yet every port that switches keeps one. A port whose net meets logic
# gets a buffer back, and the nets of the ports are held through the repair
# on global routes. Antenna repair needs them free again.
set design   [ord::get_db_block]
set restored 0
set held     {}
foreach bterm [$design getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![single_stage [[$iterm getInst] getMaster]]} { incr logic }
  }
  if {$logic} {
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name ${name}_port -net_name ${name}_port
    set net [$bterm getNet]
    incr restored
  }
  $net setDoNotTouch 1
  lappend held $net
}
puts "Ports: $restored buffers put back"

# ============================================================================
# Diodes at the partitions
# ============================================================================

puts "Diodes: [partition_diodes] at the partitions' pins"
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================

# Metal2 carries most pin access, so it keeps the most room
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $reports/5_route.congestion.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that repair put between a partition and its neighbours get theirs
puts "Diodes: [partition_diodes] more after repair"
detailed_placement
global_route -end_incremental
foreach net $held {
  $net setDoNotTouch 0
}

repair_antennas $antenna_diode -ratio_margin 30
global_connect

# ============================================================================
# Fill
# ============================================================================

# Fill cells go in before the detailed route; decap cells break Metal1 rules
filler_placement $fill_cells
global_connect

# ============================================================================
# Rows across the partitions' band
# ============================================================================

# Sign-off's placement check indexes rows by height and fails on the heights
# that the partitions and the corridor leave without a row. Those heights get
# rows in the west margin once the fill stands, under a placement blockage
# that keeps every later step out of them.
set design  [ord::get_db_block]
set site    [[lindex [$design getRows] 0] getSite]
set step    [ord::microns_to_dbu $row_height]
set west    [[$design getCoreArea] xMin]
set east    [[$design getCoreArea] xMax]
foreach name $partitions {
  set east [expr {min($east, [[[$design findInst $name] getBBox] xMin] - [ord::microns_to_dbu $macro_halo])}]
}
set sites   [expr {($east - $west) / [$site getWidth]}]
set heights [lsort -integer -unique [lmap row [$design getRows] { [$row getBBox] yMin }]]
set missing {}
for {set y [lindex $heights 0]} {$y < [lindex $heights end]} {incr y $step} {
  if {$y ni $heights} { lappend missing $y }
}
set margin_east [expr {$west + $sites * [$site getWidth]}]
set run_start   ""
foreach y $missing {
  set orient [expr {(($y - [lindex $heights 0]) / $step) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $design ROW_margin_[expr {$y / $step}] $site $west $y $orient HORIZONTAL $sites [$site getWidth]
  if {$run_start eq ""} { set run_start $y }
  if {$y + $step ni $missing} {
    odb::dbBlockage_create $design $west $run_start $margin_east [expr {$y + $step}]
    set run_start ""
  }
}
puts "Rows: [llength $missing] heights filled in the west margin"

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $reports/5_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer

save_stage 5_route
