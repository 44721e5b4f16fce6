# ============================================================================
# handoff.tcl : a block's LEF or one corner's timing view
# ============================================================================

set block    $::env(HANDOFF_BLOCK)
set source   $::env(HANDOFF_SOURCE)
set sdc      $::env(HANDOFF_SDC)
set corner   $::env(HANDOFF_CORNER)
set output   $::env(HANDOFF_OUTPUT)
set views    $::env(FLOW_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Memory views are characterized at -55 C where the cells are at -40 C
set cell_corners   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# One corner a session, so that no view takes another corner's delays
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $views/lef/*.lef]] {
  read_lef $lef
}
if {$corner ne "lef"} {
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach lib [lsort [glob $views/lib/*_[dict get $memory_corners $corner].lib]] {
    read_liberty $lib
  }
}
read_db $source

# Physical abstract, closed over the whole block on every layer it uses
if {$corner eq "lef"} {
  write_abstract_lef -bloat_factor 10 $output
  exit
}

# Timing view of the routed block, with its built tree and extracted wires
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${block}_$corner -cell_name $block $output
