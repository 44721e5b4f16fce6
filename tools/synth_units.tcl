# ============================================================================
# synth_units.tcl : cells of each unit, from a hierarchical run
# ============================================================================

set top      $env(SYNTH_TOP)

set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The cell library comes first, since it sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Clock gates only as instantiated, scan flops only from the scan step, no
# latches, three-state or delay cells
set_dont_use {
  sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and their polarity, so that the layout can be
# proved against the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders, with logic optimised over them, so that the
# counts add up to about those of the flat netlist
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(SYNTH_RTL)
link_design

# The clock gates stay as instantiated, also where the enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

synthesize -effort high

report_cell_usage > $env(SYNTH_UNITS_REPORT)
