# ============================================================================
# stitch_segment_bad.tcl : a segment stage fed through a gate
# ============================================================================

source flow/common/setup.tcl
read_db $::env(STITCH_CASE_SOURCE)

# The first plain flop takes its D through a gate from the stage before
set design [ord::get_db_block]
set body ""
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
    set body $inst
    break
  }
}
if {$body eq ""} { error "case: no plain flop to cut" }

set data [[$body findITerm D] getNet]
set gate [odb::dbInst_create $design [[ord::get_db] findMaster sg13g2_xor2_1] segment_cut]
set cut  [odb::dbNet_create $design segment_cut_x]
[$body findITerm D] disconnect
[$gate findITerm A] connect $data
[$gate findITerm B] connect $data
[$gate findITerm X] connect $cut
[$body findITerm D] connect $cut
$gate setLocation {*}[$body getLocation]
$gate setPlacementStatus PLACED

puts "Case: [$body getName] takes its D through segment_cut"
save_stage 3_1_global
