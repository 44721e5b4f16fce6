# ============================================================================
# sap_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/sap_top.limits.toml"
design  = "designs/sap_top.json"

[files]
synth = "build/sap_top/1_synth.v"
def   = "build/sap_top/6_final.def"
gds   = "build/sap_top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sap_sector"
lef  = "build/sap_sector/views/sap_sector.lef"
gds  = "build/sap_sector/6_final.gds"
lib  = { slow = "build/sap_sector/views/sap_sector_slow.lib", typical = "build/sap_sector/views/sap_sector_typ.lib", fast = "build/sap_sector/views/sap_sector_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sap_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sap_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by placement after the first global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each partition releases the core reset through its own two-flop
# synchronizer, which the partition's own sign-off checks as a reset scheme
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_sector0.core_rst_n", "u_sector1.core_rst_n", "u_sector2.core_rst_n", "u_sector3.core_rst_n"]
modes  = ["func"]
reason = "the partitions synchronize core_rst_n inside, checked by their own sign-off"

# A partition drives these sounding-word bits from tie cells, so its timing
# view gives them no arc and they read as asynchronous. They never change.
[[crossing]]
scheme = "other"
from   = ["u_sector*.sdg_data[50]", "u_sector*.sdg_data[49]", "u_sector*.sdg_data[48]",
          "u_sector*.sdg_data[7]", "u_sector*.sdg_data[6]", "u_sector*.sdg_data[5]"]
to     = ["u_sounding_collect.hold_data"]
modes  = ["func"]
reason = "handover, sector and reserved bits that the partition ties to 0 by the interface specification"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "two-flop synchronizers in each domain; the core one asserts and releases at core_clk edges, the register one asserts asynchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request", "u_top_config.acknowledge"]
reason = "four-phase request and acknowledge between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.access_write", "u_reg_frontend.access_addr", "u_reg_frontend.access_wdata", "u_top_config.response_data"]
reason = "held stable while the synchronized request or acknowledge is up"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked limits
# ----------------------------------------------------------------------------

# Scan ports carry no data in func; they keep the partitions' budget for
# ports beside top registers
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: a quarter of the period outside the partitions, less the top's
# buffered wires
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Functional ports in shift, held by the tester: the functional budgets
[[timing.port]]
name      = ["sec0_*", "sec1_*", "sec2_*", "sec3_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name     = ["txs_*"]
modes    = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name      = ["snd_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

# In shift the synchronizers are bypassed by test_mode, so the resets come
# straight from their ports under the tester's control
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode takes each reset from its port, held by the tester during shift"

# ----------------------------------------------------------------------------
# Outline of the frozen RTL
# ----------------------------------------------------------------------------

# Outline at 2:1 around four partitions of release 2.0's outline, channels,
# corridor and keep-out, derived as 5,261.76 x 2,630.88 um (13,843,059 um2);
# the figure is the layout's bounding box. The range follows a partition
# outline within its own range, beside the locked maximum that keeps the
# outline from growing.
[[goal]]
figure = "die_area_um2"
min    = 13740000
max    = 13940000
