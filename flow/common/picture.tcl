# ============================================================================
# picture.tcl : layout pictures of a block's final DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views    $::env(FLOW_VIEWS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $views/lef/*.lef]] {
  read_lef $lef
}
set partition_libs {}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
  lappend partition_libs [file rootname [file tail $lef]]
}
read_def $::env(PICTURE_DEF)

# The viewer takes the size of its offscreen window unless an area is given,
# so every picture names the die, with a margin for the pins, and a
# resolution.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set side   [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
set margin [expr {0.02 * $side}]
set area   [list [expr {-$margin}] [expr {-$margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

# ============================================================================
# Small picture
# ============================================================================

# The viewer rounds the size down, so a quarter pixel is added to keep the
# last column
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / ($::env(PICTURE_WIDTH) + 0.25)}]
save_image -area $area -resolution $resolution [file normalize $::env(PICTURE_PNG)]

# ============================================================================
# Large picture
# ============================================================================

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set resolution [expr {($side + 2 * $margin) / ($::env(PICTURE_LONG_SIDE) + 0.25)}]

gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions"         visible true

# Partitions and macros
set partitions {}
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[[$master getLib] getName] in $partition_libs} {
    lappend partitions $inst
  } else {
    lappend macros $inst
  }
}

foreach inst $partitions {
  gui::highlight_inst [$inst getName] 2
  add_label -position [centre [$inst getBBox]] -anchor center -color black -size 40 [$inst getName]
}

# A macro is named by its memory instance, without the wrapper's generate
# scope and macro leaf, and by its shape where the label still fits. Label
# sizes are in pixels, and a character takes about 0.7 of the size.
foreach inst $macros {
  set words [lsearch -all -inline -not -regexp [split [$inst getName] ./] {^(u_macro|g_.*)$}]
  set label [lindex $words end]
  set width [expr {[microns [[$inst getBBox] getDX]] / $resolution}]
  if {[regexp {_([0-9]+x[0-9]+)_} [[$inst getMaster] getName] -> shape]
      && 0.8 * $width >= 0.7 * 18 * [string length "$label ($shape)"]} {
    append label " ($shape)"
  }
  set size [expr {min(24, int(0.8 * $width / (0.7 * [string length $label])))}]
  gui::highlight_inst [$inst getName] 7
  add_label -position [centre [$inst getBBox]] -anchor center -color white -size $size $label
}

# Channels across the gaps between blocks that face each other
set blocks [concat $partitions $macros]
set ruler  0
foreach first $blocks {
  set a [$first getBBox]
  foreach second $blocks {
    set b [$second getBBox]
    if {[$b xMin] > [$a xMax] && [$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]
        && [microns [expr {[$b xMin] - [$a xMax]}]] <= $::env(PICTURE_CHANNEL)} {
      set y [microns [expr {(max([$a yMin], [$b yMin]) + min([$a yMax], [$b yMax])) / 2}]]
      gui::add_ruler [microns [$a xMax]] $y [microns [$b xMin]] $y "" channel[incr ruler] 0
    }
    if {[$b yMin] > [$a yMax] && [$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]
        && [microns [expr {[$b yMin] - [$a yMax]}]] <= $::env(PICTURE_CHANNEL)} {
      set x [microns [expr {(max([$a xMin], [$b xMin]) + min([$a xMax], [$b xMax])) / 2}]]
      gui::add_ruler $x [microns [$a yMax]] $x [microns [$b yMin]] "" channel[incr ruler] 0
    }
  }
}

# Routing corridor between the partitions' north edges and the first rows
# above them
if {[llength $partitions]} {
  set corridor_south 0
  set corridor_west  [$die xMax]
  set corridor_east  0
  foreach inst $partitions {
    set box [$inst getBBox]
    set corridor_south [expr {max($corridor_south, [$box yMax])}]
    set corridor_west  [expr {min($corridor_west, [$box xMin])}]
    set corridor_east  [expr {max($corridor_east, [$box xMax])}]
  }
  set corridor_north [$die yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $corridor_south && [$box xMax] > $corridor_west && [$box xMin] < $corridor_east} {
      set corridor_north [expr {min($corridor_north, [$box yMin])}]
    }
  }
  set region [odb::dbRegion_create $block picture_corridor]
  odb::dbBox_create $region $corridor_west $corridor_south $corridor_east $corridor_north
  set x [microns [expr {$corridor_west + 95 * ($corridor_east - $corridor_west) / 100}]]
  gui::add_ruler $x [microns $corridor_south] $x [microns $corridor_north] "" corridor 0
  add_label -position [list [microns [expr {($corridor_west + $corridor_east) / 2}]] \
    [microns [expr {($corridor_south + $corridor_north) / 2}]]] -anchor center -color white -size 18 "routing corridor"
}

# Keep-out, where obstructions close the routing layers outside the blocks
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inside 0
  foreach inst $blocks {
    set outline [$inst getBBox]
    if {[$box xMin] >= [$outline xMin] && [$box yMin] >= [$outline yMin]
        && [$box xMax] <= [$outline xMax] && [$box yMax] <= [$outline yMax]} {
      set inside 1
    }
  }
  if {!$inside && $corners ni $keepouts} {
    lappend keepouts $corners
  }
}
foreach corners $keepouts {
  set region [odb::dbRegion_create $block picture_keepout[lsearch $keepouts $corners]]
  odb::dbBox_create $region {*}$corners
  lassign $corners x1 y1 x2 y2
  add_label -position [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]] \
    -anchor center -color white -size 32 "keep-out"
}

save_image -area $area -resolution $resolution [file normalize $::env(PICTURE_LARGE_PNG)]
exit
