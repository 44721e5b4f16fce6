# sap_sector: the sector partition, hardened once and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# Estimated at 19,000 cells; the ceiling is twice that
cells = 38000

[limits]
# Static IR drop of 2% per rail, shared equally with the top
ir_drop_pct = 1.0

[routing]
# Signals on Metal1 to Metal5; grid on Metal5 and TopMetal1
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional: 102.4 MHz, 2,560 times the sample rate
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 9.765625
uncertainty_ns = [0.05, 0.35]

# Core clock, scan shift at 25 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

# One snapshot every 2,560 core cycles, from the workload's FIGURE snapshot_cycles
[[goal]]
figure = "bench_snapshot_cycles"
max    = 2560

# Outline at 53% starting utilization of the frozen RTL. It may not grow
# past the 2,201,172 um2 of release 1.1 (1,288.32 x 1,708.56 um); the
# figure is the layout's bounding box
[[goal]]
figure = "die_area_um2"
max    = 2201200
