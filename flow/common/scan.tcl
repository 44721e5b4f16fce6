# ============================================================================
# scan.tcl : every flop becomes its scan twin
# ============================================================================

source flow/common/setup.tcl
open_stage 2_1_floorplan

# The kit's scan replacement crashes once the grid is built, so each flop is
# rebuilt here as its scan twin under its own name, with its nets. The scan
# data input stays open until the chains are stitched.
set design     [ord::get_db_block]
set enable_net [[$design findBTerm $scan_enable] getNet]
set swapped    0

foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue

  set name   [$inst getName]
  set twin   [[ord::get_db] findMaster [dict get $scan_twins $master]]
  set nets   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $design $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

puts "Scan: $swapped flops swapped to their scan twins"
save_stage 2_2_scan
