# ============================================================================
# handoff.tcl : a level's LEF, parasitics or one corner's timing view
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

# The LEF and the parasitics need the LEFs alone
source flow/common/views.tcl
read_corner_views $platform $views [expr {$corner in {lef spef} ? "lef" : $corner}]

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
# Parasitics
# ============================================================================

# One extraction gives the SPEF of every RC corner, each with its scaled
# capacitances under the standard unit line
if {$corner eq "spef"} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set raw   $output.raw
  extract_parasitics -ext_model_file $rules
  write_spef $raw
  dict for {rc scale} $rc_scales {
    set spef    [string map [list % $rc] $output]
    set escaped [write_scaled_spef $raw $spef $scale values]
    puts "Handoff: [file tail $spef], $rc RC, capacitance times $scale, $escaped names escaped"
  }
  file delete $raw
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
