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
read_def $::env(EXTRACT_SOURCE)

# The kit's rules at nominal RC, by the sign-off's extractor on the final
# DEF. The router's own extraction of its database gave the partition's
# worst setup path 70 ps less slack than the sign-off.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT).raw

set escaped [write_scaled_spef $::env(EXTRACT_OUTPUT).raw $::env(EXTRACT_OUTPUT) 1]
file delete $::env(EXTRACT_OUTPUT).raw
puts "Extract: $escaped names escaped"
