# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

source flow/common/setup.tcl
open_stage 2_2_scan

source flow/$block/grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 2_3_pdn
