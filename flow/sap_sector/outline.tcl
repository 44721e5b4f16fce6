# ============================================================================
# outline.tcl : sector partition outline from the netlist's area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A trial outline takes a share of the netlist's cell area, as a smaller
# netlist would give; the netlist itself is placed unchanged
set outline_scale 1
if {[info exists ::env(FLOW_OUTLINE_SCALE)]} {
  set outline_scale $::env(FLOW_OUTLINE_SCALE)
}
if {![string is double -strict $outline_scale] || $outline_scale <= 0 || $outline_scale > 1} {
  error "outline: a scale of the cell area between 0 and 1 expected, not '$outline_scale'"
}
if {$outline_scale != 1} {
  puts "Outline: trial at $outline_scale of the cell area, [format %.0f [expr {$outline_scale * $cell_area}]] um2 for [format %.0f $cell_area] um2"
  set cell_area [expr {$outline_scale * $cell_area}]
}

# Cells and macros over the core make the starting utilization. The plan's
# aspect is kept, and the sides are snapped to whole sites and rows.
set core_area  [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set aspect     [expr {double($plan_height) / $plan_width}]
set die_width  [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set die_height [expr {$row_height * round($core_area / $die_width / $row_height)}]

puts "Outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "Outline: core ([format %.0f $cell_area] + [format %.0f $macro_area]) / [expr {$utilization / 100.0}] = [format %.0f $core_area] um2"
puts "Outline: aspect $plan_height / $plan_width gives [format %.2f $die_width] x [format %.2f $die_height] um"
puts "Outline: utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]%"
