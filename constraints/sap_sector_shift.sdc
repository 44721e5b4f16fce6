# ============================================================================
# sap_sector_shift.sdc : sector partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]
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

# Every flop shifts, every clock gate is open and every reset comes from the
# port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Scan ports
# ============================================================================

# The chains pass the top unregistered, so the tester's budget is shared
# between the top's buffers and the partition: a quarter of the period each
# way outside the partition.
set scan_outside 10.0

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports
# ============================================================================

# Held by the tester while the chains shift; the functional budgets serve.
set_input_delay  {*}$outside -max 4.2 [get_ports {sec_valid sec_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {sec_valid sec_data[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports sec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports sec_ready]

set_input_delay  {*}$outside -max 4.0 [get_ports {txs_strobe txs_ping[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] sdg_ready}]
set_input_delay  {*}$outside -min 0.0 [get_ports {txs_strobe txs_ping[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] sdg_ready}]
set_output_delay {*}$outside -max 4.0 [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] sdg_valid sdg_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] sdg_valid sdg_data[*]}]

# ============================================================================
# Reset
# ============================================================================

# In test mode core_rst_n reaches every flop's clear directly. The tester
# holds it still while the chains shift, so it gets a bound on its tree
# instead of a port delay.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports core_rst_n]
# The tester releases the reset long before the first shift edge.
set_false_path -hold -from [get_ports core_rst_n]

# The synchronizer's first stage samples core_rst_n as data, which counts as
# timed only with a clocked arrival. The port starts at the clock's edge, and
# the bound above decides.
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
