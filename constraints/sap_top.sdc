# ============================================================================
# sap_top.sdc : top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock
# ============================================================================

create_clock -name core_clk -period 9.765625 [get_ports core_clk]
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

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {snd_tvalid snd_tdata[*] snd_tlast reg_ack reg_rdata[*]}]

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ============================================================================
# Sector ports
# ============================================================================

# Abutting down-converter, passed straight to the partitions
set sector_inputs  [get_ports {sec0_valid sec0_data[*] sec1_valid sec1_data[*] sec2_valid sec2_data[*] sec3_valid sec3_data[*]}]
set sector_outputs [get_ports {sec0_ready sec1_ready sec2_ready sec3_ready}]

set_input_delay  {*}$core_outside -max 3.9 $sector_inputs
set_input_delay  {*}$core_outside -min 0.0 $sector_inputs
set_output_delay {*}$core_outside -max 3.9 $sector_outputs
set_output_delay {*}$core_outside -min 0.0 $sector_outputs

# ============================================================================
# Transmit-sync strobes
# ============================================================================

set_input_delay  {*}$core_outside -max 5.2 [get_ports {txs_strobe[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {txs_strobe[*]}]

# ============================================================================
# Sounding stream
# ============================================================================

# Packetizer across the die
set_input_delay  {*}$core_outside -max 5.3 [get_ports snd_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports snd_tready]
set_output_delay {*}$core_outside -max 5.3 [get_ports {snd_tvalid snd_tdata[*] snd_tlast}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {snd_tvalid snd_tdata[*] snd_tlast}]

# ============================================================================
# Register port
# ============================================================================

set_input_delay  {*}$reg_outside -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0.0  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0  [get_ports {reg_ack reg_rdata[*]}]

# ============================================================================
# Scan ports
# ============================================================================

# The chains carry no data in this mode. They keep the partitions' budget
# for ports beside top registers, so that every port stays timed. The top's
# last chain holds the register clock's flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max 4.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay  {*}$reg_outside  -max 4.0 [get_ports {scan_in[55]}]
set_input_delay  {*}$reg_outside  -min 0.0 [get_ports {scan_in[55]}]
set_output_delay {*}$reg_outside  -max 4.0 [get_ports {scan_out[55]}]
set_output_delay {*}$reg_outside  -min 0.0 [get_ports {scan_out[55]}]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asynchronous and taken by two-flop synchronizers, in the
# top and in each partition. Their wires are bounded within one core period
# less its uncertainty.
set_max_delay -ignore_clock_latency 9.0 -from [get_ports {core_rst_n reg_rst_n}]
# Removal at the synchronizers is left to their two stages.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The partitions' views check core_rst_n as data of the core clock, which
# counts as timed only with a clocked arrival. The port starts at the clock's
# edge, and the bound above decides.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]

# ============================================================================
# Register crossing
# ============================================================================

# The request passes a two-flop synchronizer (u_reg_crossing.u_request_sync),
# and the access fields u_reg_frontend.access_* are held stable while the
# synchronized request is up. The wires are bounded by one core period, which
# keeps the fields settled before the core samples them.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold does not apply to the held fields or to a synchronizer's first stage.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge passes a two-flop synchronizer (u_reg_crossing.u_acknowledge_sync),
# and the response data u_top_config.response_data is held stable while the
# synchronized acknowledge is up. The same bound applies.
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold does not apply to the held data or to a synchronizer's first stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
