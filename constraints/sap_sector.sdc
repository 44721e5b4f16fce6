# ============================================================================
# sap_sector.sdc : sector partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 9.765625 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Sector port
# ============================================================================

# The sector pins pass straight through the top to the south edge. The top
# allows 3.9 ns outside its pins, and its wire to the partition pin (under
# 100 um with one buffer) takes 0.3 ns more, which leaves the partition 4.2 ns.
set sector_outside 4.2

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $sector_outside [get_ports {sec_valid sec_data[*]}]
set_input_delay  {*}$outside -min 0.0             [get_ports {sec_valid sec_data[*]}]
set_output_delay {*}$outside -max $sector_outside [get_ports sec_ready]
set_output_delay {*}$outside -min 0.0             [get_ports sec_ready]

# ============================================================================
# Ports beside top registers
# ============================================================================

# Every other input comes from a top register beside the partition, and every
# output is registered inside it. Each side gets half the period (4.88 ns)
# less 0.88 ns of margin for the top's buffers and pin skew.
set beside_outside 4.0

set_input_delay  {*}$outside -max $beside_outside [get_ports {txs_strobe txs_ping[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] sdg_ready}]
set_input_delay  {*}$outside -min 0.0             [get_ports {txs_strobe txs_ping[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] sdg_ready}]
set_output_delay {*}$outside -max $beside_outside [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] sdg_valid sdg_data[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] sdg_valid sdg_data[*]}]

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  {*}$outside -max $beside_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0             [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $beside_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0             [get_ports {scan_out[*]}]

# ============================================================================
# Reset
# ============================================================================

# core_rst_n is asynchronous and taken by the partition's own synchronizer,
# so it gets a bound on its wire instead of a port delay.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports core_rst_n]
# Removal at the synchronizer is left to its two stages.
set_false_path -hold -from [get_ports core_rst_n]

# The synchronizer's first stage samples core_rst_n as data, which counts as
# timed only with a clocked arrival. The port starts at the clock's edge, and
# the bound above decides.
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
