# ============================================================================
# cts.tcl : clock tree, port budgets behind it, timing repair
# ============================================================================

source flow/common/setup.tcl
open_stage 3_3_place
source flow/$block/clock.tcl

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis \
  -buf_list               $clock_buffers \
  -root_buf               $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size   $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span \
  -max_skew               $clock_max_skew
set_propagated_clock [all_clocks]

# ============================================================================
# Port budgets
# ============================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Scan enable and test mode go free for hold repair, so that the shift paths
# between neighbours in a chain get their hold cells too
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports $test_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
set_case_analysis 0 [get_ports $test_mode]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_timing_report 4_cts
report_clock_skew
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/4_cts.hold.txt

save_stage 4_cts
write_def $results/4_cts.def
