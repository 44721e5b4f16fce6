# ============================================================================
# extract.tcl : parasitics of a level's final database
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

source flow/common/views.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
set cut_ohms [lef_cut_resistances]
read_db $::env(EXTRACT_SOURCE)
restore_cut_resistances $cut_ohms

# The kit's rules at nominal RC, as the sign-off extracts
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT).raw

set escaped [write_scaled_spef $::env(EXTRACT_OUTPUT).raw $::env(EXTRACT_OUTPUT) 1]
file delete $::env(EXTRACT_OUTPUT).raw
puts "Extract: $escaped names escaped"
