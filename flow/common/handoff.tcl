# ============================================================================
# handoff.tcl : a level's LEF or one corner's timing view
# ============================================================================

set block    $::env(HANDOFF_BLOCK)
set source   $::env(HANDOFF_SOURCE)
set corner   $::env(HANDOFF_CORNER)
set output   $::env(HANDOFF_OUTPUT)
set views    $::env(HANDOFF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ============================================================================
# Views and database
# ============================================================================

source flow/common/views.tcl
read_corner_views $platform $views $corner

set cut_ohms [lef_cut_resistances]
read_db $source
restore_cut_resistances $cut_ohms

# ============================================================================
# Physical abstract
# ============================================================================

if {$corner eq "lef"} {
  write_abstract_lef -bloat_factor 10 $output
  exit
}

# ============================================================================
# Timing view
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${block}_$corner -cell_name $block $output
