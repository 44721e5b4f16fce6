# ============================================================================
# picture.tcl : layout picture of a block's final DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views    $::env(FLOW_VIEWS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $views/lef/*.lef]] {
  read_lef $lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
