# ============================================================================
# handoff_sdc_source.sdc : hand-off case that still sources the sign-off script
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set_input_delay -clock clk -reference_pin [get_pins second/CLK] -max 2.0 [get_ports din]
set_input_delay -clock clk -reference_pin [get_pins second/CLK] -min 0.0 [get_ports din]
set_output_delay -clock clk -reference_pin [get_pins second/CLK] -max 2.0 [get_ports dout]
set_output_delay -clock clk -reference_pin [get_pins second/CLK] -min 0.0 [get_ports dout]

# ============================================================================
# Reset
# ============================================================================

# Released through a synchronizer outside the case, so its wire is bounded
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
# Removal is left to that synchronizer
set_false_path -hold -from [get_ports rst_n]
