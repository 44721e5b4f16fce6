# ============================================================================
# grid.tcl : top power grid
# ============================================================================

source flow/sap_top/procs.tcl

set design [ord::get_db_block]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Straps on the partitions
# ============================================================================

# The grid cuts its straps short of any other pin on their layer, the
# partitions' own supply pins too. Straps of the top's own are laid on those
# pins here, over each partition and on past its edges into the grid.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set reach     [ord::microns_to_dbu $strap_overlap]
foreach net {VDD VSS} {
  set strap_wire($net) [odb::dbSWire_create [$design findNet $net] ROUTED]
}
foreach name $partitions {
  set box [[$design findInst $name] getBBox]
  foreach strap [partition_straps] {
    lassign $strap net low high
    set low  [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    if {$low < [$box xMin] || $high > [$box xMax]} continue
    odb::dbSBox_create $strap_wire($net) $top_metal $low [expr {[$box yMin] - $reach}] \
      $high [expr {[$box yMax] + $reach}] STRIPE
  }
}

# ============================================================================
# Core grid
# ============================================================================

# Rails on Metal1 tied straight up to TopMetal1 straps, which carry the top's
# supply pins. Each partition's set of straps runs on from its pins over the
# whole height of the die, so the top's straps and the partitions' pins
# coincide.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

foreach name $partitions {
  set box    [[$design findInst $name] getBBox]
  set pins   {}
  foreach strap [partition_straps] {
    lassign $strap net low high
    if {[ord::microns_to_dbu $low] >= [$box xMin] && [ord::microns_to_dbu $high] <= [$box xMax]} {
      lappend pins $strap
    }
  }
  lassign [lindex $pins 0] first_net first_low first_high
  lassign [lindex $pins 1] second_net second_low second_high
  set width [expr {$first_high - $first_low}]
  set pitch [expr {2 * ($second_low - $first_low)}]
  if {abs($width - $strap_tm1_width) > 0.001 || abs($pitch - $strap_tm1_pitch) > 0.001 || [llength $pins] % 2} {
    error "grid: $name has TopMetal1 supply pins of [format %.2f $width] um at a pitch of [format %.2f $pitch] um, $strap_tm1_width at $strap_tm1_pitch expected in pairs"
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {($first_low + $first_high) / 2}] -number_of_straps [expr {[llength $pins] / 2}] \
    -starts_with [expr {$first_net eq "VSS" ? "GROUND" : "POWER"}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Memory grids
# ============================================================================

# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them in a grid of each memory's own
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid memories -layer Metal5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
