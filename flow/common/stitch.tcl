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

# The input port from which a pin is fed, through buffers, inverters and
# clock gates
proc root_port {iterm} {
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

# The input port from which a pin is fed through buffers and pairs of
# inverters alone, so that a gate or an odd inversion on the way counts as
# no connection. Repair buffers scan enable with inverter pairs.
proc buffered_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# The clock net on which a flop shifts: the input of its clock gate where
# that gate opens on scan enable, its own clock net where no gate drives it,
# and none where a gate stays shut
proc shift_clock {inst} {
  global scan_enable
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL"} break
    set enable [$gate findITerm SCE]
    if {$enable eq "NULL" || [buffered_port $enable] ne $scan_enable} { return "" }
    return [[[$gate findITerm CLK] getNet] getName]
  }
  return [$net getName]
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
# Segments
# ============================================================================

# A flop that the scan swap left plain shifts through its D pin, from the
# flop whose Q drives that pin on a clock that scan enable opens for both.
# Such flops follow a scan flop in a segment, which a chain enters at that
# scan flop and leaves at the segment's last Q.
set plain_masters [dict keys $scan_twins]
set scan_masters  [dict values $scan_twins]
set flop_masters  [concat $plain_masters $scan_masters]
set next_stage {}
set plain 0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} continue
  incr plain
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set previous ""
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "Q" &&
          [[[$iterm getInst] getMaster] getName] in $flop_masters} {
        set previous [$iterm getInst]
      }
    }
  }
  if {$previous eq ""} {
    error "stitch: $name has no scan input, and its D pin is not driven straight from a flop's Q"
  }
  if {[dict exists $next_stage $previous]} {
    error "stitch: [$previous getName] drives the D pins of both [[dict get $next_stage $previous] getName] and $name, so its segment is no single shift path"
  }
  set clock [shift_clock $inst]
  if {$clock eq "" || $clock ne [shift_clock $previous]} {
    error "stitch: $name and [$previous getName] ahead of it don't shift on one clock that scan enable opens"
  }
  dict set next_stage $previous $inst
}

# Chain elements: each scan flop with the segment that it starts, if any
set elements {}
set segments 0
set joined   0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set members [list $inst]
  while {[dict exists $next_stage [lindex $members end]]} {
    lappend members [dict get $next_stage [lindex $members end]]
  }
  if {[llength $members] > 1} {
    incr segments
    incr joined [expr {[llength $members] - 1}]
  }
  lappend elements $members
}
if {$joined != $plain} {
  error "stitch: [expr {$plain - $joined}] plain flops shift in a ring that no scan flop enters"
}
puts "Scan: $segments segments hold $joined plain flops behind their scan flops"

# ============================================================================
# Elements by clock and place
# ============================================================================

# A segment stands at the mean place of its flops
set by_clock {}
set sizes {}
foreach members $elements {
  set root [root_port [[lindex $members 0] findITerm CLK]]
  if {$root eq ""} { error "stitch: no clock port found for [[lindex $members 0] getName]" }
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set size [llength $members]
  dict lappend by_clock $root [list $members [expr {$x / $size}] [expr {$y / $size}]]
  dict incr sizes $root $size
}

# Chains shared out by the clocks' flop counts; the largest clock takes up
# what rounding leaves
set clocks [lsort [dict keys $by_clock]]
set total 0
dict for {root size} $sizes { incr total $size }
set counts {}
set assigned 0
foreach root $clocks {
  set count [expr {max(1, round(double($scan_chains) * [dict get $sizes $root] / $total))}]
  dict set counts $root $count
  incr assigned $count
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap root $clocks { list $root [dict get $sizes $root] }]] 0 0]
dict incr counts $largest [expr {$scan_chains - $assigned}]

# Serpentine order in bands of rows, so that neighbours in a chain are
# neighbours on the die
set band [ord::microns_to_dbu [expr {4 * $row_height}]]

# ============================================================================
# Chains
# ============================================================================

set chain 0
foreach root $clocks {
  set keyed {}
  foreach item [dict get $by_clock $root] {
    lassign $item members x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [[lindex $members 0] getName] $members]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]

  set count [dict get $counts $root]
  set size  [dict get $sizes $root]
  if {$count < 1 || $size > $count * $scan_chain_limit} {
    error "stitch: $size flops of $root don't fit $count chains of at most $scan_chain_limit"
  }

  # An element joins the chain in which its middle flop falls
  set parts {}
  set before 0
  foreach members $ordered {
    set middle [expr {$before + ([llength $members] - 1) / 2}]
    set part 0
    while {$part + 1 < $count && ($part + 1) * $size / $count <= $middle} { incr part }
    dict lappend parts $part $members
    incr before [llength $members]
  }

  for {set part 0} {$part < $count} {incr part} {
    if {![dict exists $parts $part]} { error "stitch: chain $chain of $root is empty" }
    set members [dict get $parts $part]
    set length 0
    set segment_count 0
    foreach element $members {
      incr length [llength $element]
      if {[llength $element] > 1} { incr segment_count }
    }
    if {$length > $scan_chain_limit} {
      error "stitch: chain $chain of $root holds $length flops, more than $scan_chain_limit"
    }

    # A synchronizer's first stage never ends a chain
    set last [lindex $members end]
    foreach pattern $sync_first_stage {
      if {[llength $last] == 1 && [string match $pattern [[lindex $last 0] getName]] && [llength $members] > 1} {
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
    foreach element $members {
      [[lindex $element 0] findITerm SCD] connect $feed
      set exit [lindex $element end]
      set out [$exit findITerm Q]
      set feed [$out getNet]
      if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $design "[$exit getName]_scan_q"]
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

    set first_flop [lindex $members 0 0]
    set last_flop  [lindex $members end end]
    puts "Scan: chain $port_index on $root, $length flops ($segment_count segments), from [$first_flop getName] to [$last_flop getName]"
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
