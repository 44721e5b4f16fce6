# ============================================================================
# sap_top_shift.sdc : top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ============================================================================
# Register clock
# ============================================================================

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Every flop shifts, every clock gate is open and every reset comes from its
# port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {snd_tvalid snd_tdata[*] snd_tlast reg_ack reg_rdata[*]}]

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ============================================================================
# Scan ports
# ============================================================================

# The partitions' chains pass the top unregistered, and the partitions allow
# a quarter of the period outside their pins. The top's buffered wires from
# the north edge to the farthest partition take up to 2 ns of that. The top's
# last chain holds the register clock's flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max 8.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 8.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$reg_outside  -max 8.0 [get_ports {scan_in[55]}]
set_input_delay  {*}$reg_outside  -min 0.0 [get_ports {scan_in[55]}]
set_output_delay {*}$reg_outside  -max 8.0 [get_ports {scan_out[55]}]
set_output_delay {*}$reg_outside  -min 0.0 [get_ports {scan_out[55]}]

# ============================================================================
# Functional ports
# ============================================================================

# Held by the tester while the chains shift; the functional budgets serve
set sector_inputs  [get_ports {sec0_valid sec0_data[*] sec1_valid sec1_data[*] sec2_valid sec2_data[*] sec3_valid sec3_data[*]}]
set sector_outputs [get_ports {sec0_ready sec1_ready sec2_ready sec3_ready}]

set_input_delay  {*}$core_outside -max 3.9 $sector_inputs
set_input_delay  {*}$core_outside -min 0.0 $sector_inputs
set_output_delay {*}$core_outside -max 3.9 $sector_outputs
set_output_delay {*}$core_outside -min 0.0 $sector_outputs

set_input_delay  {*}$core_outside -max 5.2 [get_ports {txs_strobe[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {txs_strobe[*]}]

set_input_delay  {*}$core_outside -max 5.3 [get_ports snd_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports snd_tready]
set_output_delay {*}$core_outside -max 5.3 [get_ports {snd_tvalid snd_tdata[*] snd_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {snd_tvalid snd_tdata[*] snd_tlast}]

set_input_delay  {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0.0  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# ============================================================================
# Resets
# ============================================================================

# In test mode each reset reaches every flop's clear of its domain directly.
# The tester holds it still while the chains shift, so its tree is bounded
# within half the period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {core_rst_n reg_rst_n}]
# The tester releases the resets long before the first shift edge.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The partitions' views check core_rst_n as data of the core clock, which
# counts as timed only with a clocked arrival. The port starts at the clock's
# edge, and the bound above decides.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]

# ============================================================================
# Register crossing
# ============================================================================

# No chain crosses between the clocks. The functional crossing keeps the
# bound of its mode: the request passes a two-flop synchronizer, and the
# access fields u_reg_frontend.access_* are held while it is up.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold does not apply to the held fields or to a synchronizer's first stage.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge passes a two-flop synchronizer, and the response data
# u_top_config.response_data is held while it is up.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold does not apply to the held data or to a synchronizer's first stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
