# ============================================================================
# finish.tcl : extraction, reports and final views of the ECO
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage 6_2_route
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $rcx_rules
save_timing_report 6_final
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/6_final.hold.txt
report_worst_slack -min -digits 3
report_clock_skew
report_design_area

save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

source flow/common/checks.tcl
