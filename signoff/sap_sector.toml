# ============================================================================
# sap_sector.toml : sign-off configuration of the sector partition
# ============================================================================

include = "signoff/sap_sector.limits.toml"
design  = "designs/sap_sector.json"

[files]
synth = "build/sap_sector/1_synth.v"
def   = "build/sap_sector/6_final.def"
gds   = "build/sap_sector/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The sounding stores of the top, which the partition's bench instantiates
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sap_sector.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sap_sector_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top floorplan
# ----------------------------------------------------------------------------

# Sector ports: the top's 3.9 ns less the top's wire from pin to partition pin
[[timing.port]]
name      = ["sec_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Inputs from top registers beside the partition, outputs registered inside
[[timing.port]]
name      = ["txs_*", "cfg_*", "sdg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports, wired through the top without registers
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift at 25 MHz: every port keeps its functional budget, scan a quarter period
[[timing.port]]
name      = ["sec_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["txs_*", "cfg_*", "sdg_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan and clock domains
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# The partition drives the sounding word's handover and sector fields and
# its reserved bits as 0 (Cromerel-SAP Interface Specification, section
# Sounding word); the top fills in the first two
[[allow]]
what   = "constant_output"
names  = ["sdg_data[50]", "sdg_data[49]", "sdg_data[48]", "sdg_data[7]", "sdg_data[6]", "sdg_data[5]"]
reason = "handover, sector and reserved bits of the sounding word, 0 at the partition by the interface specification"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "sampled by the partition's own two-flop synchronizer, which asserts and releases the reset at core_clk edges"

# In shift the synchronizer is bypassed by test_mode, so the reset comes
# straight from its port under the tester's control
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode takes the reset from its port, held by the tester during shift"

# ----------------------------------------------------------------------------
# Outline of the frozen RTL
# ----------------------------------------------------------------------------

# Outline at 53% starting utilization of release 2.0's frozen RTL, derived
# as 1,250.40 x 1,655.64 um (2,070,212 um2) from 470,298 um2 of cells and
# 627,870 um2 of macros; the figure is the layout's bounding box. The range
# catches a change of the netlist's area of about 0.7% either way, beside the
# locked maximum that keeps the outline from growing.
[[goal]]
figure = "die_area_um2"
min    = 2055000
max    = 2085000
