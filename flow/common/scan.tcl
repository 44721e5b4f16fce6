# ============================================================================
# scan.tcl : scan twins of the flops, segment bodies kept plain
# ============================================================================

source flow/common/setup.tcl
open_stage 2_1_floorplan

set design     [ord::get_db_block]
set enable_net [[$design findBTerm $scan_enable] getNet]

# ============================================================================
# Segment bodies
# ============================================================================

# A flop named by the settings' scan segments and loaded straight from the Q
# of another such flop shifts through its D pin, so it stays a plain flop.
# The first flop of each segment is fed otherwise and becomes a scan flop,
# the segment's way in. Stitching checks each segment as a whole.
proc in_segments {name} {
  foreach pattern $::scan_segments {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set body {}
foreach inst [$design getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]] || ![in_segments [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  foreach iterm [$data getITerms] {
    set source [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "Q" &&
        [dict exists $scan_twins [[$source getMaster] getName]] && [in_segments [$source getName]]} {
      dict set body [$inst getName] 1
    }
  }
}

# ============================================================================
# Swap
# ============================================================================

# The kit's scan replacement crashes once the grid is built, so each flop is
# rebuilt here as its scan twin under its own name, with its nets. The scan
# data input stays open until the chains are stitched.
set swapped 0

foreach inst [$design getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue

  set name   [$inst getName]
  if {[dict exists $body $name]} continue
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

puts "Scan: $swapped flops swapped to their scan twins, [dict size $body] kept plain in segments"
save_stage 2_2_scan
