# ============================================================================
# floorplan.tcl : sector partition macros and pins
# ============================================================================

# One macro of a master, narrowed by instance name where two share it
proc find_macro {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

# The orientation that turns a macro's signal pins to the given side. The
# kit's memories have them on one edge, found here from the LEF.
proc facing {inst side} {
  set master [$inst getMaster]
  set half [expr {[$master getHeight] / 2}]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[[$mterm getBBox] yCenter] < $half} { incr low } else { incr high }
  }
  set pins_low [expr {$low > $high}]
  if {($side eq "north") == $pins_low} { return MX }
  return R0
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# ============================================================================
# Macros
# ============================================================================

set snapshot [find_macro $snapshot_master]
set table    [find_macro $table_master]
set bank0    [find_macro $bank_master $bank0_pattern]
set bank1    [find_macro $bank_master $bank1_pattern]

lassign [size_of $snapshot] snapshot_width snapshot_height
lassign [size_of $table]    table_width    table_height
lassign [size_of $bank0]    bank_width     bank_height

set logic_column [expr {$die_width - max($snapshot_width, $table_width, $bank_width)}]
if {$logic_column < $min_logic_column} {
  error "floorplan: logic column of [format %.1f $logic_column] um, at least $min_logic_column um needed"
}

# All flush with the east edge: the snapshot RAM at the south edge, the banks
# at the north edge with their pins facing across the channel, the beam table
# below them with its pins facing the lanes
set bank1_y    [expr {$die_height - $bank_height}]
set bank0_y    [expr {$bank1_y - $bank_channel - $bank_height}]
set table_y    [expr {$bank0_y - $table_gap - $table_height}]

place_macro -macro_name [$snapshot getName] -exact -orientation [facing $snapshot north] \
  -location [list [expr {$die_width - $snapshot_width}] 0]
place_macro -macro_name [$table getName] -exact -orientation [facing $table south] \
  -location [list [expr {$die_width - $table_width}] $table_y]
place_macro -macro_name [$bank0 getName] -exact -orientation [facing $bank0 north] \
  -location [list [expr {$die_width - $bank_width}] $bank0_y]
place_macro -macro_name [$bank1 getName] -exact -orientation [facing $bank1 south] \
  -location [list [expr {$die_width - $bank_width}] $bank1_y]

foreach inst [list $snapshot $table $bank0 $bank1] {
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName]: [$inst getOrient] at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Sector pins at the west end of the south edge, all others on the north edge
# above the logic column
set south_names {}
set north_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set on_south 0
  foreach pattern $south_ports {
    if {[string match $pattern $name]} { set on_south 1 }
  }
  if {$on_south} { lappend south_names $name } else { lappend north_names $name }
}

set pin_end [expr {$logic_column - $pin_edge_margin}]
set_io_pin_constraint -pin_names $south_names -region bottom:$pin_edge_margin-$pin_end
set_io_pin_constraint -pin_names $north_names -region top:$pin_edge_margin-$pin_end

# The grid ties the edge rails up to each TopMetal1 strap through every
# layer, and the grid comes later, so the pins keep clear of the straps here
set exclusions {}
for {set x $strap_tm1_offset} {$x < $pin_end} {set x [expr {$x + $strap_tm1_pitch / 2}]} {
  set span [format "%.2f-%.2f" [expr {$x - $strap_tm1_width}] [expr {$x + $strap_tm1_width}]]
  lappend exclusions -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer {*}$exclusions
