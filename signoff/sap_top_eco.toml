# ============================================================================
# sap_top_eco.toml : sign-off configuration of the top after its ECO
# ============================================================================

include = "signoff/sap_top_eco.limits.toml"
design  = "designs/sap_top_eco.json"

[files]
synth = "build/sap_top_eco/1_synth.v"
def   = "build/sap_top_eco/6_final.def"
gds   = "build/sap_top_eco/6_final.gds"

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
# ECO on the released top
# ----------------------------------------------------------------------------

# The start is the released top as make rebuilds it. The ECO takes out the
# old comparators of u_handover.lower_left, 283 cells named below from the
# start netlist (the list that build/sap_top_eco/reports/6_1_edit.txt
# gives), and its twelve new capture registers are new sinks of the capture
# gates' clock nets. No clock cell is added.
[frozen]
start  = "build/sap_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the handover ECO replaces the comparators of u_handover.lower_left, and the fit_ok capture registers join the clock nets of their gates"
except = [
  "u_handover.g_store[0].g_pair[0].left_fit$_DFF_P_",
  "u_handover.g_store[0].g_pair[0].right_fit$_DFF_P_",
  "u_handover.g_store[0].g_pair[1].left_fit$_DFF_P_",
  "u_handover.g_store[0].g_pair[1].right_fit$_DFF_P_",
  "u_handover.g_store[0].g_pair[2].left_fit$_DFF_P_",
  "u_handover.g_store[0].g_pair[2].right_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[0].left_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[0].right_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[1].left_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[1].right_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[2].left_fit$_DFF_P_",
  "u_handover.g_store[1].g_pair[2].right_fit$_DFF_P_",
  "_03044_", "_03103_", "_03104_", "_03206_", "_03207_", "_03216_", "_03217_", "_03222_",
  "_03223_", "_03230_", "_03231_", "_03309_", "_03310_", "_03432_", "_03433_", "_03826_",
  "_03827_", "_05015_", "_05016_", "_05017_", "_05018_", "_05019_", "_05020_", "_05021_",
  "_05022_", "_05023_", "_05024_", "_05025_", "_05026_", "_05027_", "_05028_", "_05031_",
  "_05032_", "_05033_", "_05034_", "_05114_", "_05115_", "_05129_", "_05130_", "_05131_",
  "_05132_", "_05133_", "_05134_", "_05135_", "_05136_", "_05137_", "_05138_", "_05139_",
  "_05140_", "_05141_", "_05142_", "_05143_", "_05144_", "_05145_", "_05146_", "_05147_",
  "_05148_", "_05149_", "_05150_", "_05151_", "_05152_", "_05153_", "_05154_", "_05155_",
  "_05156_", "_05157_", "_05158_", "_05159_", "_05160_", "_05161_", "_05162_", "_05163_",
  "_05164_", "_05165_", "_05166_", "_05167_", "_05168_", "_05169_", "_05170_", "_05171_",
  "_05172_", "_05173_", "_05174_", "_05175_", "_05176_", "_05177_", "_05178_", "_05179_",
  "_05180_", "_05181_", "_05182_", "_05183_", "_05184_", "_05185_", "_05186_", "_05187_",
  "_05188_", "_05189_", "_05190_", "_05191_", "_05192_", "_05193_", "_05194_", "_05195_",
  "_05196_", "_05197_", "_05198_", "_05199_", "_05200_", "_05201_", "_05202_", "_05203_",
  "_05204_", "_05205_", "_05206_", "_05207_", "_05208_", "_05209_", "_05210_", "_05211_",
  "_05212_", "_05213_", "_05214_", "_05215_", "_05216_", "_05217_", "_05218_", "_05219_",
  "_05220_", "_05221_", "_05222_", "_05223_", "_05224_", "_05225_", "_05226_", "_05227_",
  "_05228_", "_05229_", "_05230_", "_05231_", "_05232_", "_05233_", "_05234_", "_05235_",
  "_05236_", "_05237_", "_05238_", "_05239_", "_05240_", "_05241_", "_05242_", "_05243_",
  "_05244_", "_05245_", "_05246_", "_05247_", "_05248_", "_05249_", "_05250_", "_05251_",
  "_05252_", "_05253_", "_05254_", "_05255_", "_05256_", "_05257_", "_05258_", "_05259_",
  "_05260_", "_05261_", "_05262_", "_05263_", "_05264_", "_05265_", "_05266_", "_05267_",
  "_05268_", "_05269_", "_05270_", "_05271_", "_05272_", "_05273_", "_05274_", "_05275_",
  "_05276_", "_05277_", "_05278_", "_05279_", "_05280_", "_05281_", "_05282_", "_05283_",
  "_05284_", "_05285_", "_05286_", "_05287_", "_05288_", "_05289_", "_05290_", "_05291_",
  "_05292_", "_05293_", "_05294_", "_05295_", "_05296_", "_05297_", "_05298_", "_05299_",
  "_05300_", "_05301_", "_05302_", "_05303_", "_05304_", "_05305_", "_05306_", "_05307_",
  "_05308_", "_05309_", "_05310_", "_05311_", "_05312_", "_05313_", "_05314_", "_05315_",
  "_05316_", "_05317_", "_05318_", "_05319_", "_05320_", "_05321_", "_05322_", "_05323_",
  "_05324_", "_05325_", "_05326_", "_05327_", "_05328_", "_05329_", "_05330_", "_05331_",
  "_05332_", "_05333_", "_05334_", "_05335_", "_05336_", "_05337_", "_05338_", "_05339_",
  "_05340_", "_05341_", "_05342_", "_05343_", "_05344_", "_05345_", "_05346_", "_05347_",
  "_05348_", "_05349_", "_05350_", "_05351_", "_05352_", "_05353_", "_05354_", "_05355_",
  "_05356_", "_05357_", "_05358_", "_05359_", "_05360_", "_05361_", "_05362_", "_05363_",
  "_05364_", "_05365_", "_05366_", "_05367_", "_05368_", "_05369_", "_05370_", "_05371_",
  "_05372_", "_05373_", "_05374_",
]

# Limits of the ECO itself, from the patch's cones and the trial route of
# the ECO record, with the margins stated there
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 346

[[goal]]
figure = "cells_removed"
max    = 297

[[goal]]
figure = "nets_rerouted"
max    = 1020
