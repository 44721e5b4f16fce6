# ============================================================================
# stitch_gate_enable_bad.tcl : a segment gate's test enable inverted
# ============================================================================

source flow/common/setup.tcl
read_db $::env(STITCH_CASE_SOURCE)

# The clock gate of the first plain flop takes scan enable through an
# inverter, so that it stays shut in shift
set design [ord::get_db_block]
set body ""
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
    set body $inst
    break
  }
}
if {$body eq ""} { error "case: no plain flop" }

set gate ""
foreach iterm [[[$body findITerm CLK] getNet] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
}
if {$gate eq "" || [$gate findITerm SCE] eq "NULL"} { error "case: [$body getName] has no clock gate" }

set enable   [[$gate findITerm SCE] getNet]
set inverter [odb::dbInst_create $design [[ord::get_db] findMaster sg13g2_inv_1] segment_enable_cut]
set cut      [odb::dbNet_create $design segment_enable_cut_y]
[$gate findITerm SCE] disconnect
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $cut
[$gate findITerm SCE] connect $cut
$inverter setLocation {*}[$gate getLocation]
$inverter setPlacementStatus PLACED

puts "Case: [$gate getName] takes scan enable through segment_enable_cut"
save_stage 3_1_global
