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

source flow/common/views.tcl
read_corner_views $platform $views $corner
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
