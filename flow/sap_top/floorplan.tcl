# ============================================================================
# floorplan.tcl : top partitions, memories, keep-out, rows and pins
# ============================================================================

source flow/sap_top/procs.tcl

set design [ord::get_db_block]
set tech   [ord::get_db_tech]

proc microns {value} {
  ord::microns_to_dbu $value
}

# The orientation that turns a memory's signal pins to the given side. The
# kit's memories have them all on one edge, found here from the LEF.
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

# Rows inside a box go; rows that cross its side are cut back to it
proc clear_rows {left bottom right top} {
  set design [ord::get_db_block]
  lassign [list [microns $left] [microns $bottom] [microns $right] [microns $top]] x1 y1 x2 y2
  foreach row [$design getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set start   [$box xMin]
    set end     [$box xMax]
    set row_y   [$box yMin]
    odb::dbRow_destroy $row
    if {$start < $x1} {
      odb::dbRow_create $design ${name}_west $site $start $row_y $orient HORIZONTAL \
        [expr {($x1 - $start) / $spacing}] $spacing
    }
    if {$end > $x2} {
      set east [expr {$start + $spacing * int(ceil(double($x2 - $start) / $spacing))}]
      odb::dbRow_create $design ${name}_east $site $east $row_y $orient HORIZONTAL \
        [expr {($end - $east) / $spacing}] $spacing
    }
  }
}

# ============================================================================
# Partitions
# ============================================================================

foreach name $partitions x $partition_x {
  set inst [$design findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "floorplan: $name is no copy of $partition_master"
  }
  place_macro -macro_name $name -exact -orientation R0 -location [list $x $partition_y]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Sounding stores
# ============================================================================

# Flush with the north edge in the west part, pins facing the logic below
set memories {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]
if {[llength $memories] != 2} {
  error "floorplan: [llength $memories] copies of $memory_master, two expected"
}

set memory_x [expr {$site_width * ceil($memory_west / $site_width)}]
foreach name $memories {
  set inst   [$design findInst $name]
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  place_macro -macro_name $name -exact -orientation [facing $inst south] \
    -location [list $memory_x [expr {$die_height - $height}]]
  $inst setPlacementStatus FIRM
  set memory_x [expr {$site_width * ceil(($memory_x + $width + $memory_gap) / $site_width)}]
}
set memory_east [expr {$memory_x - $memory_gap}]

foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "Macro %s: %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ============================================================================
# Keep-out
# ============================================================================

# The process monitor's corner is closed to cells and to every routing layer
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $design [$tech findLayer $layer] \
    [microns $keepout_x] [microns $keepout_y] [microns $die_width] [microns $die_height]
}

# ============================================================================
# Rows
# ============================================================================

# Cells stand in the south margin and in the band above the corridor only,
# and not in the keep-out nor beside the memories. The cells' wells and
# implants reach past their outlines, so rows stop short of the keep-out.
clear_rows 0 $partition_y $die_width $band_y
clear_rows [expr {$keepout_x - $keepout_margin}] [expr {$keepout_y - $keepout_margin}] $die_width $die_height
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Sector pins
# ============================================================================

# Each top sector pin stands straight below its partition's pin, on the same
# layer and track
set sector_names {}
foreach name $partitions {
  set inst [$design findInst $name]
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![string match sec_* [$mterm getName]]} continue
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1} {
      error "floorplan: $name/[$mterm getName] does not reach exactly one port"
    }
    set port [lindex $ports 0]
    set box  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x    [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    place_pin -pin_name [$port getName] -layer [[$box getTechLayer] getName] \
      -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size -force_to_die_boundary
    lappend sector_names [$port getName]
  }
}
puts "Pins: [llength $sector_names] sector pins below their partitions"

# ============================================================================
# Other pins
# ============================================================================

# Stream, register port, strobes, clocks and resets on the west edge beside
# the top logic, in groups down from the north end. Scan ports on the north
# edge west of the keep-out.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set north_names {}
set placed      $sector_names
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[matches $name $scan_ports]} {
    lappend north_names $name
    lappend placed $name
  }
}

set group_end [expr {$die_height - $pin_edge_margin}]
foreach {patterns length} $west_pin_groups {
  set names {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $placed && [matches $name $patterns]} { lappend names $name }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $patterns"
  }
  set group_start [expr {$group_end - $length}]
  set_io_pin_constraint -pin_names $names -region left:$group_start-$group_end
  lappend placed {*}$names
  set group_end [expr {$group_start - $west_pin_gap}]
}
if {$group_start < $band_y + $pin_edge_margin} {
  error "floorplan: the west pin groups reach below the band"
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "floorplan: no edge for [get_full_name $port]"
  }
}

set north_start [expr {$memory_east + $pin_edge_margin}]
set north_end   [expr {$keepout_x - $pin_edge_margin}]
set_io_pin_constraint -pin_names $north_names -region top:$north_start-$north_end

# The grid ties the edge rails up to each TopMetal1 strap through every
# layer, so the north pins keep clear of the straps
set exclusions {}
foreach strap [partition_straps] {
  lassign $strap net low high
  if {$high < $north_start || $low > $north_end} continue
  lappend exclusions -exclude top:[format "%.2f-%.2f" [expr {$low - $strap_tm1_width / 2}] [expr {$high + $strap_tm1_width / 2}]]
}
place_pins -hor_layers Metal3 -ver_layers $sector_pin_layer -min_distance $pin_distance {*}$exclusions

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer of its own. Scan enable and test mode,
# held by case analysis, get theirs once the flops are scan flops.
buffer_ports -inputs -outputs
