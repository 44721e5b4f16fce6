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

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released by two-flop synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request", "u_top_config.acknowledge"]
reason = "four-phase request and acknowledge between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.access_write", "u_reg_frontend.access_addr", "u_reg_frontend.access_wdata", "u_top_config.response_data"]
reason = "held stable while the synchronized request or acknowledge is up"
