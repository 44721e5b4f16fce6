# ============================================================================
# eco_picture.tcl : the top after its ECO, with the ECO's cells marked
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Signal"          visible false
gui::set_display_controls "Nets/Clock"           visible false
gui::set_display_controls "Instances/Physical/*" visible false

# ECO cells
set names {}
foreach line [split [string trim $::env(PICTURE_CELLS)] "\n"] {
  lappend names $line
}
set block  [ord::get_db_block]
set marked 0
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "picture: no cell $name" }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  incr marked
}
puts "picture: $marked cells marked"

# Whole top
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set resolution [expr {$width / ($::env(PICTURE_WIDTH) + 0.25)}]
save_image -area [list 0 0 $width $height] -resolution $resolution [file normalize $::env(PICTURE_PNG)]

# The ECO's region
set margin 20.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / ($::env(PICTURE_WIDTH) + 0.25)}]
save_image -area $area -resolution $resolution [file normalize $::env(PICTURE_REGION_PNG)]
