# ============================================================================
# stitch.tcl : scan chains by location
# ============================================================================

source flow/common/setup.tcl
open_stage 3_1_global

# A level's own steps ahead of the chains, named in its settings
if {$stitch_prepare ne ""} {
  source $stitch_prepare
}

set design [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]

# The port from which a clock pin is fed, through buffers, inverters and
# clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# A cell that only drives a net now without readers goes, and so on upstream
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { return }
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A place inside the core beside a port, for the port's buffer
proc beside_port {bterm} {
  global row_height
  set box  [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [ord::microns_to_dbu $row_height])}]
  list $x $y
}

# ============================================================================
# Flops by clock and place
# ============================================================================

set scan_masters [dict values $scan_twins]
set by_clock {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "stitch: no clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list $inst $x $y]
}

# Chains shared out by the clocks' flop counts; the largest clock takes up
# what rounding leaves
set clocks [lsort [dict keys $by_clock]]
set total 0
dict for {root flops} $by_clock { incr total [llength $flops] }
set counts {}
set assigned 0
foreach root $clocks {
  set count [expr {max(1, round(double($scan_chains) * [llength [dict get $by_clock $root]] / $total))}]
  dict set counts $root $count
  incr assigned $count
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap root $clocks { list $root [llength [dict get $by_clock $root]] }]] 0 0]
dict incr counts $largest [expr {$scan_chains - $assigned}]

# Serpentine order in bands of rows, so that neighbours in a chain are
# neighbours on the die
set band [ord::microns_to_dbu [expr {4 * $row_height}]]

# ============================================================================
# Chains
# ============================================================================

set chain 0
foreach root $clocks {
  set flops [dict get $by_clock $root]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]

  set count [dict get $counts $root]
  set size  [llength $ordered]
  if {$count < 1 || $size > $count * $scan_chain_limit} {
    error "stitch: $size flops of $root don't fit $count chains of at most $scan_chain_limit"
  }

  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    if {![llength $members]} { error "stitch: chain $chain of $root is empty" }

    # A synchronizer's first stage never ends a chain
    set last [lindex $members end]
    foreach pattern $sync_first_stage {
      if {[string match $pattern [$last getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
        break
      }
    }

    # A level's chains may follow others on the scan ports
    set port_index [expr {$scan_first_chain + $chain}]

    # Each end of a chain meets its port through a buffer of its own
    set scan_in [$design findBTerm "$scan_in_port\[$port_index\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $design [$scan_in getName]]
      $scan_in connect $port_net
    }
    set feed [odb::dbNet_create $design "[$scan_in getName]_scan"]
    set in_buffer [odb::dbInst_create $design $buffer "scan_in_buffer_$port_index"]
    [$in_buffer findITerm A] connect $port_net
    [$in_buffer findITerm X] connect $feed
    $in_buffer setLocation {*}[beside_port $scan_in]
    $in_buffer setPlacementStatus PLACED
    foreach inst $members {
      [$inst findITerm SCD] connect $feed
      set out [$inst findITerm Q]
      set feed [$out getNet]
      if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $design "[$inst getName]_scan_q"]
        $out connect $feed
      }
    }

    # The scan output takes the place of the constant that the RTL drives
    set port [$design findBTerm "$scan_out_port\[$port_index\]"]
    set tied [$port getNet]
    $port disconnect
    remove_dead_driver $tied
    set out_name [$port getName]
    if {[$design findNet $out_name] ne "NULL"} { append out_name _scan }
    set out_net [odb::dbNet_create $design $out_name]
    $port connect $out_net
    set out_buffer [odb::dbInst_create $design $buffer "scan_out_buffer_$port_index"]
    [$out_buffer findITerm A] connect $feed
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[beside_port $port]
    $out_buffer setPlacementStatus PLACED

    puts "Scan: chain $port_index on $root, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}

if {$chain != $scan_chains} {
  error "stitch: $chain chains stitched, $scan_chains planned"
}

# The clock on which a level's constraints time its last chain, if they name one
if {$scan_last_clock ne "" && [lindex $clocks end] ne $scan_last_clock} {
  error "stitch: the last chain is on [lindex $clocks end], $scan_last_clock expected"
}
global_connect
save_stage 3_2_stitch
