# ============================================================================
# edit.tcl : patched cones into the routed top, placed and routed
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
read_db $::env(ECO_START)
read_sdc $sdc_func
source $rc_script
set_dont_use $dont_use
set_propagated_clock [all_clocks]

source $::env(ECO_CONES)

set design [ord::get_db_block]
set db     [ord::get_db]
set log    [open $reports/6_1_edit.txt w]

# The edits fall inside one incremental routing session, so that only the
# nets that they touch get new routes
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental

# ============================================================================
# Start cells held
# ============================================================================

# Every start cell keeps its place: the ECO's cells take free sites, and
# fillers where there are none
set start_status {}
foreach inst [$design getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ============================================================================
# References of the cone file
# ============================================================================

# A net of the patched cones, a pin of a cell or block that both netlists
# hold, or a port
proc eco_net {reference} {
  set design [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$design findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $design $name] }
      return $net
    }
    pin {
      set inst [$design findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name in the routed top" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin drives no net in the routed top" }
      return $net
    }
    port {
      set bterm [$design findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
  }
  error "eco: reference $reference can't be resolved"
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The placed cells on a net, apart from one
proc net_places {net {skip ""}} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend places [centre $inst]
    }
  }
  return $places
}

# ============================================================================
# Old cones
# ============================================================================

# The changed registers let go of their data input. A cell that then drives
# nothing goes, and so on up its inputs, up to registers, blocks and ports.
set loose {}
foreach register $eco_registers {
  lassign $register name cell status
  if {$status ne "changed"} continue
  set inst [$design findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the routed top" }
  set iterm [$inst findITerm D]
  lappend loose [[$iterm getNet] getName]
  $iterm disconnect
}

# Nets go by name, since one can be reached twice after it is gone
set removed {}
set removed_inputs {}
while {[llength $loose]} {
  set net   [$design findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL"} continue
  if {[sinks $net] || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match *tie* [$master getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loose [[$iterm getNet] getName]
      lappend removed_inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts $log "removed [llength $removed] cells"
foreach cell $removed {
  puts $log "  removed [lindex $cell 0] [lindex $cell 1]"
}

# ============================================================================
# New cones
# ============================================================================

set added {}

# New registers are scan flops like every other; clock, reset, scan enable
# and chain are joined once they have a place
set twins [dict create {*}$scan_twins]
set new_registers {}
foreach register $eco_registers {
  lassign $register name cell status
  if {$status ne "new"} continue
  set master [$db findMaster [dict get $twins $cell]]
  set inst   [odb::dbInst_create $design $master $name]
  foreach {pin reference} [lrange $register 3 end] {
    if {$pin eq "D"} { [$inst findITerm D] connect [eco_net $reference] }
  }
  dict set new_registers $name $register
  lappend added $inst
}

# Each register's output net keeps the register's name
foreach name [dict keys $new_registers] {
  set inst [$design findInst $name]
  set net_name [regsub {\$_[A-Z0-9_]+$} $name ""]
  set net [$design findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $design $net_name] }
  [$inst findITerm Q] connect $net
}

# Gates of the new cones
foreach gate $eco_gates {
  set name   [lindex $gate 0]
  set master [$db findMaster [lindex $gate 1]]
  set inst   [odb::dbInst_create $design $master $name]
  foreach {pin reference} [lrange $gate 2 end] {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend added $inst
}

# Changed registers read their new cones
foreach register $eco_registers {
  lassign $register name cell status
  if {$status ne "changed"} continue
  set inst [$design findInst $name]
  foreach {pin reference} [lrange $register 3 end] {
    if {$pin ne "D"} continue
    [$inst findITerm D] connect [eco_net $reference]
  }
}

# ============================================================================
# Fanout
# ============================================================================

# A net that the new loads take over the fanout limit gives those loads to
# buffers of their own, in groups of seven at most
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set buffers 0
set checked {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $checked [$net getName]]} continue
    dict set checked [$net getName] 1
    if {[sinks $net] <= $fanout_limit} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $added [$load getInst]] >= 0} { lappend loads $load }
    }
    set groups [expr {([llength $loads] + 6) / 7}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads  [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set name   eco_fanout_$buffers
      set buffer [odb::dbInst_create $design $buffer_master $name]
      set output [odb::dbNet_create $design ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        $load disconnect
        $load connect $output
      }
      lappend added $buffer
      incr buffers
    }
    puts $log "net [$net getName]: [llength $loads] new loads on $groups buffers"
  }
}

puts $log "added [llength $added] cells"

# ============================================================================
# Places
# ============================================================================

# A new register goes beside the registers of its clock gate, a gate at the
# mean of the cells that it joins
proc gate_clock_sinks {gate} {
  set design [ord::get_db_block]
  set net    [[[$design findInst $gate] findITerm GCLK] getNet]
  set leaves {}
  set places {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend places [centre $inst]
        set leaf 1
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return [list $leaves $places]
}

proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set target {}
foreach name [dict keys $new_registers] {
  set gate [lindex [dict get $new_registers $name] 4 1]
  lassign [gate_clock_sinks $gate] leaves places
  dict set target $name [mean $places]
}

# Gates settle at the mean of their neighbours in a few rounds
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set name [$inst getName]
    if {[dict exists $new_registers $name]} continue
    set places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set other_name [$neighbour getName]
        if {[dict exists $target $other_name]} {
          lappend places [dict get $target $other_name]
        } elseif {[$neighbour isPlaced]} {
          lappend places [centre $neighbour]
        }
      }
    }
    if {[llength $places]} { dict set target $name [mean $places] }
  }
}

# ============================================================================
# Sites
# ============================================================================

# Occupancy of the rows around the targets, site by site: free, a filler's
# name, or taken
set site_width  [ord::microns_to_dbu $site_width]
set row_step    [ord::microns_to_dbu $row_height]
set reach       [ord::microns_to_dbu 40.0]
set xs {}
set ys {}
dict for {name place} $target {
  lappend xs [lindex $place 0]
  lappend ys [lindex $place 1]
}
set region_x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
set region_x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
set region_y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
set region_y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]

set rows {}
foreach row [$design getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1} continue
  lappend rows $row
}

set occupancy [dict create]
set row_of    [dict create]
foreach row $rows {
  set box [$row getBBox]
  set key [$box yMin]
  dict set row_of $key $row
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  dict set occupancy $key [lrepeat $sites ""]
}

proc mark {key x0 x1 value} {
  global occupancy row_of site_width
  set row   [dict get $row_of $key]
  set left  [[$row getBBox] xMin]
  set sites [dict get $occupancy $key]
  set first [expr {max(0, ($x0 - $left) / $site_width)}]
  set last  [expr {min([llength $sites], ($x1 - $left + $site_width - 1) / $site_width) - 1}]
  for {set site $first} {$site <= $last} {incr site} {
    lset sites $site $value
  }
  dict set occupancy $key $sites
}

set fill_masters {}
foreach inst [$design getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1} continue
  if {[$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
  set value "#"
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { set value [$inst getName] }
  foreach key [dict keys $occupancy] {
    if {$key >= [$box yMax] || $key + $row_step <= [$box yMin]} continue
    mark $key [$box xMin] [$box xMax] $value
  }
}
foreach blockage [$design getBlockages] {
  set box [$blockage getBBox]
  foreach key [dict keys $occupancy] {
    if {$key >= [$box yMax] || $key + $row_step <= [$box yMin]} continue
    mark $key [$box xMin] [$box xMax] "#"
  }
}

# The nearest run of sites for a cell: free sites first, and fillers only
# where no free run lies within the free reach. The search widens from the
# target until a run is found.
set free_reach [ord::microns_to_dbu 20.0]
proc best_slot {x y width} {
  global occupancy row_of site_width free_reach row_step
  foreach window {30 60 120 240} {
    set span [ord::microns_to_dbu $window]
    set best ""
    set best_cost ""
    dict for {key sites} $occupancy {
      if {abs($key - $y) > $span} continue
      set left  [[[dict get $row_of $key] getBBox] xMin]
      set first [expr {max(0, ($x - $span - $left) / $site_width)}]
      set last  [expr {min([llength $sites] - $width, ($x + $span - $left) / $site_width)}]
      for {set site $first} {$site <= $last} {incr site} {
        set run [lrange $sites $site [expr {$site + $width - 1}]]
        if {"#" in $run} continue
        set fillers [lsort -unique [lsearch -all -inline -not $run ""]]
        set distance [expr {abs($left + $site * $site_width - $x) + abs($key - $y)}]
        set cost [expr {$distance + ([llength $fillers] ? $free_reach : 0)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $key $site $fillers]
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  return ""
}

set removed_fill {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  set name  [$inst getName]
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  lassign [dict get $target $name] x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - $row_step / 2}]
  set slot [best_slot $x $y $width]
  if {$slot eq ""} { error "eco: no sites for $name" }
  lassign $slot key site fillers
  foreach filler $fillers {
    set fill [$design findInst $filler]
    set box  [$fill getBBox]
    foreach other [dict keys $occupancy] {
      if {$other >= [$box yMax] || $other + $row_step <= [$box yMin]} continue
      mark $other [$box xMin] [$box xMax] ""
    }
    lappend removed_fill $filler
    odb::dbInst_destroy $fill
  }
  set row  [dict get $row_of $key]
  set left [[$row getBBox] xMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + $site * $site_width}] $key
  $inst setPlacementStatus PLACED
  mark $key [expr {$left + $site * $site_width}] [expr {$left + ($site + $width) * $site_width}] "#"
}
puts $log "fillers removed for room: [llength $removed_fill]"
foreach filler $removed_fill {
  puts $log "  filler $filler"
}

# ============================================================================
# Clock, reset, scan enable and chain of the new registers
# ============================================================================

# The nearest net of a kind that still has room under the fanout limit
proc nearest_net {nets place} {
  lassign $place x y
  set best ""
  set best_distance ""
  foreach net $nets {
    if {[sinks $net] >= 8} continue
    foreach other [net_places $net] {
      set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# Nets of tie-high cells and of the scan enable tree
set tie_nets {}
set enable_nets {}
foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    set net [[$inst findITerm L_HI] getNet]
    if {$net ne "NULL"} { lappend tie_nets $net }
  }
}
foreach net [$design getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend enable_nets $net
      break
    }
  }
}

foreach name [dict keys $new_registers] {
  set inst  [$design findInst $name]
  set place [centre $inst]
  set gate  [lindex [dict get $new_registers $name] 4 1]

  # The clock leaf of its gate with room, else the gate's own net
  lassign [gate_clock_sinks $gate] leaves places
  set gate_net [[[$design findInst $gate] findITerm GCLK] getNet]
  set clock [nearest_net $leaves $place]
  if {$clock eq ""} { set clock [nearest_net [list $gate_net] $place] }
  if {$clock eq ""} { error "eco: every clock net of $gate is at the fanout limit" }
  [$inst findITerm CLK] connect $clock

  set tie [nearest_net $tie_nets $place]
  if {$tie eq ""} { error "eco: no tie-high net with room" }
  [$inst findITerm RESET_B] connect $tie

  set enable [nearest_net $enable_nets $place]
  if {$enable eq ""} { error "eco: no scan enable net with room" }
  [$inst findITerm SCE] connect $enable

  # Into the chain ahead of the nearest scan flop of the top
  set best ""
  set best_distance ""
  foreach candidate [$design getInsts] {
    if {$candidate eq $inst || ![[$candidate getMaster] isSequential]} continue
    set scan_in [$candidate findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    if {[dict exists $new_registers [$candidate getName]]} continue
    lassign [centre $candidate] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  set scan_in [$best findITerm SCD]
  set feed [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $feed
  $scan_in connect [[$inst findITerm Q] getNet]
  puts $log "register $name: clock [$clock getName], reset [$tie getName], enable [$enable getName], chain ahead of [$best getName]"
}

# ============================================================================
# Checks and save
# ============================================================================

global_connect
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
    error "eco: start cell $name changed its placement status"
  }
}
check_placement -verbose

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open" }
  }
}
save_stage 6_1_edit

# ============================================================================
# Routes
# ============================================================================

# Every net on a new cell, and every net that a removed cell read, loses its
# wires and is routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
  }
}
foreach name $removed_inputs {
  if {[$design findNet $name] ne "NULL"} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  set wire [[$design findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $log "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  net $name"
}
close $log

# Gaps left by the removed cells and fillers take fillers again
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect

global_route -end_incremental -congestion_report_file $reports/6_2_route.congestion.rpt
detailed_route -output_drc $reports/6_2_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer

save_stage 6_2_route
