# ============================================================================
# route.tcl : global and detailed routing
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage 4_cts
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

# Metal2 carries most pin access, so it keeps the most room
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/5_route.congestion.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
memory_hold_uncertainty 1
segment_hold_exemption 1
repair_timing -hold -hold_margin $hold_margin
segment_hold_exemption 0
memory_hold_uncertainty 0
detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin 30
global_connect

# ============================================================================
# Fill and detailed route
# ============================================================================

# Fill cells go in before the detailed route; decap cells break Metal1 rules
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/5_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer

# ============================================================================
# Load repair on the detailed routes
# ============================================================================

# A repair buffer's single load 500 um away measured 359 fF in the sign-off's
# extraction, over the 300 fF limit, where the global routes had estimated
# 200 to 300 fF. The routed nets are extracted, repaired for load and slew,
# and the touched nets routed again.
extract_parasitics -ext_model_file $rcx_rules
remove_fillers
global_route -start_incremental

# Hold repair on the estimated wires left segment stages alone at 0.05 ns of
# slack, and some of them end below that on the routed wires. Every endpoint
# under the segments' margin is repaired again on the extracted routes,
# before the load repair, which then sees the hold cells' wires.
if {[info exists segment_hold_margin]} {
  memory_hold_uncertainty 1
  repair_timing -hold -hold_margin $segment_hold_margin
  memory_hold_uncertainty 0
}
repair_design -case_ports
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/5_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer

save_stage 5_route
