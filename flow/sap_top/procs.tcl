# ============================================================================
# procs.tcl : queries of the top's netlist and partitions
# ============================================================================

# {net x_low x_high} of each TopMetal1 supply pin of every partition copy, in
# microns on the die, sorted along the die
proc partition_straps {} {
  global partition_master
  set straps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} continue
    if {[$inst getOrient] ne "R0"} {
      error "partition_straps: [$inst getName] is [$inst getOrient], only R0 is handled"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          lappend straps [list [$mterm getName] \
            [ord::dbu_to_microns [expr {$origin_x + [$box xMin]}]] \
            [ord::dbu_to_microns [expr {$origin_x + [$box xMax]}]]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "partition_straps: no TopMetal1 supply pin found on $partition_master"
  }
  lsort -real -index 1 $straps
}

# The port buffers and the register of a port: the register that an input
# reaches through buffers alone, or the one that drives an output
proc port_cells {bterm} {
  global scan_twins
  set registers [dict values $scan_twins]
  set cells {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$input != ([$iterm getIoType] eq "INPUT")} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $registers} {
        lappend cells $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend cells $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getIoType] eq [$iterm getIoType]} continue
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return $cells
}
