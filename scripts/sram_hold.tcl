# ============================================================================
# sram_hold.tcl : routed hold slack into the partition's SRAM inputs
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage 6_final
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules

set report   $reports/6_final.sram_hold.txt
set groups   {A_ADDR A_DIN A_MEN A_WEN A_REN}
set corners  {slow fast}
set failures {}
set lines    [list [format "%-52s %-7s %5s %9s %9s" macro pins count {*}$corners]]

set design [ord::get_db_block]
set macros {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {![llength $macros]} {
  lappend failures "the design holds no macro"
}

# ============================================================================
# Worst slack by macro, pin group and corner
# ============================================================================

foreach macro [lsort $macros] {
  set inst [$design findInst $macro]
  foreach group $groups {
    set names {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $group || [string match "$group\\\[*" $pin]} { lappend names "$macro/$pin" }
    }
    set pins   [get_pins $names]
    set slacks {}
    foreach corner $corners {
      set ends [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 1]
      if {![llength $names] || ![llength $ends]} {
        lappend failures "$macro/$group has no hold check at the $corner corner"
        lappend slacks untimed
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      if {$slack < 0} {
        lappend failures "$macro/$group misses hold by [format %.3f [expr {-$slack}]] ns at the $corner corner"
      }
      lappend slacks [format %.3f $slack]
    }
    lappend lines [format "%-52s %-7s %5d %9s %9s" $macro $group [llength $names] {*}$slacks]
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures { lappend lines "FAIL $failure" }
if {![llength $failures]} { lappend lines "PASS hold into every SRAM input" }

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  error "sram_hold: [llength $failures] failures"
}
