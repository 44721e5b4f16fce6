# ============================================================================
# handoff_spef.tcl : a level's parasitics at every RC corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output   $::env(HANDOFF_OUTPUT)

source flow/common/views.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# One extraction by the kit's rules, with the technology LEF's cut
# resistances, gives the SPEF of every RC corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $output.raw
dict for {rc scale} $rc_scales {
  set spef    [string map [list % $rc] $output]
  set escaped [write_scaled_spef $output.raw $spef $scale values]
  puts "Handoff: [file tail $spef], $rc RC, capacitance times $scale, $escaped names escaped"
}
file delete $output.raw
