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
  # A strap may come as several shapes along its length, such as its ends
  # at the edges; each strap counts once
  lsort -real -index 1 [lsort -unique $straps]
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

# A diode beside each partition input and beside each gate that a partition
# drives. The antenna check sees a partition only through its abstract, so
# the wires on either side of its edge can break the rule in the merged
# layout unseen. A diode that repair has left on another net follows its
# pin. Returns the count of new diodes.
proc partition_diodes {} {
  global partition_master antenna_diode row_height
  set design [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set step   [ord::microns_to_dbu $row_height]

  set targets {}
  foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [pin_centre $iterm] x y
        set y [expr {$y > [$box yCenter] ? [$box yMax] + $step : [$box yMin] - 2 * $step}]
        lappend targets [list $iterm $x $y]
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getInst] isBlock]} continue
        if {[[[$load getInst] getMaster] getName] eq $antenna_diode} continue
        lassign [[$load getInst] getLocation] x y
        lappend targets [list $load $x $y]
      }
    }
  }

  set added 0
  foreach target $targets {
    lassign $target iterm x y
    set net  [$iterm getNet]
    set name [regsub -all {[^A-Za-z0-9_]} "diode_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    set diode [$design findInst $name]
    if {$diode eq "NULL"} {
      set diode [odb::dbInst_create $design $master $name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr added
    }
    set pin [$diode findITerm A]
    if {[$pin getNet] ne $net} {
      unset_dont_touch [get_cells [$diode getName]]
      $pin disconnect
      $pin connect $net
    }
    set_dont_touch [get_cells [$diode getName]]
  }
  return $added
}

# Centre of a partition pin's first shape on the die; the copies are all R0
proc pin_centre {iterm} {
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  lassign [[$iterm getInst] getLocation] origin_x origin_y
  list [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
}

# Whether a cell only passes on its one input, as buffers, inverters, delay
# cells and diodes do
proc single_stage {master} {
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs <= 1}
}
