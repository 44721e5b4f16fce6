# ============================================================================
# fences.tcl : port registers fenced beside their west-edge pins
# ============================================================================

source flow/sap_top/procs.tcl

set design [ord::get_db_block]
set core   [$design getCoreArea]
set fence  0

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

foreach patterns $fenced_ports {

  # Ports and their cells
  set ports {}
  foreach bterm [$design getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} continue
    if {[[$bterm getBBox] xMin] != [$core xMin]} {
      error "fences: [$bterm getName] is not on the west edge"
    }
    set cells [port_cells $bterm]
    if {![llength $cells]} {
      error "fences: [$bterm getName] has no port buffer or register"
    }
    # The first placement's height of the port's register, else of its buffer
    set register [lindex $cells end]
    lappend ports [list $bterm $cells [centre_y [$register getBBox]]]
  }
  if {![llength $ports]} {
    error "fences: no port matches $patterns"
  }

  # The group's pin places are dealt out again, the lowest to the port whose
  # register the first placement put lowest, so that no register crosses the
  # fence to reach its pin
  set places {}
  foreach port $ports {
    set bpin [lindex [[lindex $port 0] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    lappend places [list [ord::dbu_to_microns [centre_y $box]] \
      [[$box getTechLayer] getName] [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  }
  set places [lsort -real -index 0 $places]
  set order  {}
  foreach port [lsort -integer -index 2 $ports] place $places {
    lassign $port bterm cells
    lassign $place pin_y layer width height
    place_pin -pin_name [$bterm getName] -layer $layer -pin_size [list $width $height] \
      -location [list [expr {$width / 2}] $pin_y]
    lappend order [list [ord::microns_to_dbu $pin_y] $cells]
  }

  # A few ports share a fence, which reaches halfway to the next group's pins
  # and past the outer pins by the margin, so that each register stays
  # within a fence's height of its pin
  set x1 [$core xMin]
  set x2 [expr {$x1 + [ord::microns_to_dbu $fence_width]}]
  set margin [ord::microns_to_dbu $fence_margin]
  set count [llength $order]
  for {set first 0} {$first < $count} {incr first $fence_ports} {
    set last [expr {min($first + $fence_ports, $count) - 1}]
    if {$first == 0} {
      set y1 [expr {max([$core yMin], [lindex $order 0 0] - $margin)}]
    } else {
      set y1 [expr {([lindex $order $first-1 0] + [lindex $order $first 0]) / 2}]
    }
    if {$last == $count - 1} {
      set y2 [expr {min([$core yMax], [lindex $order end 0] + $margin)}]
    } else {
      set y2 [expr {([lindex $order $last 0] + [lindex $order $last+1 0]) / 2}]
    }

    set region [odb::dbRegion_create $design port_fence_$fence]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region port_fence_$fence]

    # Members start beside their pins
    set area 0.0
    foreach item [lrange $order $first $last] {
      lassign $item pin_y cells
      foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        $group addInst $inst
        $inst setLocation [expr {$x1 + [ord::microns_to_dbu 1.0]}] [expr {min(max($pin_y, $y1), $y2 - [$master getHeight])}]
        $inst setPlacementStatus PLACED
      }
    }
    set density [expr {$area / [ord::dbu_to_microns [expr {$x2 - $x1}]] / [ord::dbu_to_microns [expr {$y2 - $y1}]]}]
    if {$density > $fence_density} {
      error [format "fences: fence %d of %s is %.0f%% full, at most %.0f%% allowed" $fence $patterns \
        [expr {100 * $density}] [expr {100 * $fence_density}]]
    }
    puts [format "Fence %d: %s, ports %d to %d, y %.1f to %.1f um, %.0f%% full" $fence $patterns $first $last \
      [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2] [expr {100 * $density}]]
    incr fence
  }
}
