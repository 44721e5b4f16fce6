# ============================================================================
# cts.tcl : clock tree, port budgets behind it, timing repair
# ============================================================================

source flow/common/setup.tcl
open_stage 3_3_place
source flow/$block/clock.tcl

# ============================================================================
# Branches
# ============================================================================

# A block may tie groups of sinks to branches of their own, given as name,
# sink pins and root location. Each gets a root buffer and a subtree first,
# both marked dont_touch, so that the tree below takes the root as one sink
# and keeps the subtree as built.
if {[info exists clock_branches]} {
  set roots {}
  foreach {name sinks location} $clock_branches {
    set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $sinks] \
      -location $location -buffer_name ${name}_clock_root -net_name ${name}_clock]
    lappend roots [[ord::get_db_block] findInst [get_full_name $root]]
  }

  # A block may give its branches leaves of their own
  if {![info exists clock_branch_leaf_buffer]} { set clock_branch_leaf_buffer $clock_leaf_buffer }
  if {![info exists clock_branch_cluster_span]} { set clock_branch_cluster_span $clock_cluster_span }
  clock_tree_synthesis -clk_nets [lmap root $roots { [[$root findITerm X] getNet] getName }] \
    -buf_list               $clock_buffers \
    -root_buf               $clock_root_buffer \
    -sink_clustering_buffer $clock_branch_leaf_buffer \
    -sink_clustering_size   $clock_cluster_size \
    -sink_clustering_max_diameter $clock_branch_cluster_span \
    -max_skew               $clock_branch_skew

  set buffers $roots
  while {[llength $buffers]} {
    set buffer  [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    set net     [[$buffer findITerm X] getNet]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in $clock_buffers} {
        lappend buffers [$load getInst]
      }
    }
  }
}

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

# The chains' port buffers were put in by hand, and setup repair takes such
# buffers out where they gain nothing, which would leave a scan port wired
# straight to a flop. They are kept as they are.
set design [ord::get_db_block]
foreach bterm [$design getBTerms] {
  if {![string match "$scan_in_port\\\[*" [$bterm getName]] && ![string match "$scan_out_port\\\[*" [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[get_property [get_cells [[$iterm getInst] getName]] is_buffer]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Scan enable and test mode go free for hold repair, so that the shift paths
# between neighbours in a chain get their hold cells too
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports $test_mode]
memory_hold_uncertainty 1
segment_hold_exemption 1
repair_timing -hold -hold_margin $hold_margin
segment_hold_exemption 0
memory_hold_uncertainty 0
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
