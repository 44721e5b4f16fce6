# ============================================================================
# place.tcl : placement with the chains, repair and legal sites
# ============================================================================

source flow/common/setup.tcl
open_stage 3_2_stitch

# ============================================================================
# Global placement
# ============================================================================

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Repair
# ============================================================================

hold_block_nets

# Scan enable and test mode are held by case analysis, and only -case_ports
# gives their nets a buffer tree
estimate_parasitics -placement
repair_design -case_ports

# Up to eight constant macro pins share a tie, the cells' fanout limit
source flow/common/ties.tcl
share_macro_ties 8 50

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legal sites
# ============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_timing_report 3_place
report_design_area

save_stage 3_3_place
write_def $results/3_place.def
write_verilog $results/3_place.v

source flow/common/checks.tcl
