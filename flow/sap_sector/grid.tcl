# ============================================================================
# grid.tcl : sector partition power grid
# ============================================================================

# ============================================================================
# Edge rows
# ============================================================================

# The core reaches the die edge, so the rails of the south and north rows,
# and their via stacks up to TopMetal1, would stand up to 0.63 um outside
# the outline, and the partition's abstract would carry them as
# obstructions in front of the sector pins. Those two rows are taken out,
# the core is drawn in by a row at both edges, and the straps end at the
# die edge.
set design [ord::get_db_block]
set die    [$design getDieArea]
foreach row [$design getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
set inset [ord::microns_to_dbu $row_height]
$design setCoreArea [odb::Rect [$die xMin] [expr {[$die yMin] + $inset}] [$die xMax] [expr {[$die yMax] - $inset}]]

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
# Core grid
# ============================================================================

# Rails on Metal1 tied straight up to TopMetal1 straps, which carry the
# partition's supply pins. Metal5 runs along the rails, and its straps kept
# the rails' via stacks out of a band around each of them, so Metal5 straps
# stand over the memories only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins

# Left to itself the grid lays straps for as long as they fit, so a width
# can end on a VSS strap without its VDD strap, and the top can't join an
# odd set. The count is set to the whole pairs that fit east of the offset.
set die_width   [ord::dbu_to_microns [$die dx]]
set strap_pairs [expr {int(floor(($die_width - $strap_tm1_offset - $strap_tm1_pitch / 2 - $strap_tm1_width / 2) / $strap_tm1_pitch + 1e-9)) + 1}]
puts [format "Grid: %d TopMetal1 pairs at %.2f um from %.2f um, last strap %.2f um from the east edge" \
  $strap_pairs $strap_tm1_pitch $strap_tm1_offset \
  [expr {$die_width - $strap_tm1_offset - ($strap_pairs - 0.5) * $strap_tm1_pitch}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset \
  -number_of_straps $strap_pairs -extend_to_boundary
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
