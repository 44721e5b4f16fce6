# ============================================================================
# eco.tcl : a timing repair round on the routed design
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage 6_final
set_propagated_clock [all_clocks]

# Sign-off's own parasitics where a run has left them, one file a corner
if {[info exists ::env(FLOW_ECO_SPEF)]} {
  foreach {corner spef} $::env(FLOW_ECO_SPEF) {
    read_spef -corner $corner $spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
memory_hold_uncertainty 1
segment_hold_exemption 1
repair_timing -hold -hold_margin $hold_margin
segment_hold_exemption 0
memory_hold_uncertainty 0
detailed_placement
global_route -end_incremental

# ============================================================================
# Route again
# ============================================================================

filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/6_eco.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer

extract_parasitics -for_timing -ext_model_file $rcx_rules
save_timing_report 6_eco

save_stage 6_eco
write_def $results/6_eco.def
write_verilog $results/6_eco.v

source flow/common/checks.tcl
