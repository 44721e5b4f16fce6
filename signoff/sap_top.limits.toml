# sap_top: the top, with four sap_sector partitions

kind = "block"
kit  = "ihp-sg13g2"

# Top's own logic estimated at 10,000 cells; the ceiling is twice that
cells = 20000

[limits]
# Static IR drop of 2% per rail, shared equally with the partitions
ir_drop_pct = 1.0

[routing]
# Metal1 to TopMetal1; TopMetal2 belongs to the chip
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, functional: 102.4 MHz, 2,560 times the sample rate
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 9.765625
uncertainty_ns = [0.05, 0.35]

# Register clock, functional: 25 MHz, asynchronous to the core clock
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# Both clocks in scan shift at 25 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# Sector ports, abutting the down-converter
[[timing.port]]
name      = ["sec0_*", "sec1_*", "sec2_*", "sec3_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Transmit-sync strobes
[[timing.port]]
name     = ["txs_*"]
modes    = ["func"]
input_ns = [0.0, 5.2]

# Sounding stream, to the packetizer across the die
[[timing.port]]
name      = ["snd_*"]
modes     = ["func"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Register port, on the register clock
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drive and load of the longer connections, in every mode
[[timing.port]]
name    = ["snd_*", "reg_*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Drive and load of every other port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# One snapshot every 2,560 core cycles, from the workload's FIGURE snapshot_cycles
[[goal]]
figure = "bench_snapshot_cycles"
max    = 2560

# Outline at 2:1 around four partitions, channels, corridor and keep-out.
# It may not grow past the 14,814,213 um2 of release 1.1 (5,443.20 x
# 2,721.60 um); the figure is the layout's bounding box
[[goal]]
figure = "die_area_um2"
max    = 14814300
