# ============================================================================
# handoff_sdc_timing.tcl : worst slacks of one constraint file
# ============================================================================

source scripts/handoff_sdc_design.tcl

set corners $::env(SDC_CORNERS)
set project $::env(SDC_PROJECT)

# ============================================================================
# Design and constraints
# ============================================================================

read_design

# A project file resolves its reference pins on the parasitics and the
# built tree, as in sign-off. Loads that a file sets are timed right only
# once the parasitics are read after it.
if {$project} {
  read_parasitics
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$project} {
  set_propagated_clock [all_clocks]
}
read_parasitics
report_parasitic_annotation

# ============================================================================
# Results
# ============================================================================

set result [open $::env(SDC_RESULT).part w]

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    puts $result "reference $clock $pin"
  }
}

# Endpoints within a picosecond of the worst are kept as its equals. Port
# paths are those of a clocked port, which a reference pin moves.
set near 0.001
set groups [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  foreach {check side} {setup max hold min} {
    foreach {group options} $groups {
      set ends [find_timing_paths -path_delay $side {*}$scene {*}$options \
                  -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
      set ranked {}
      foreach end $ends {
        if {$group eq "inputs" && [get_property $end startpoint_clock] in {"" NULL}} continue
        lappend ranked [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
      }
      if {![llength $ranked]} {
        puts $result "slack $corner $check $group none"
        continue
      }
      set ranked [lsort -real -index 0 $ranked]
      lassign [lindex $ranked 0] worst endpoint
      puts $result [format "slack %s %s %s %.6f %s" $corner $check $group $worst $endpoint]
      foreach pair $ranked {
        lassign $pair slack name
        if {$slack - $worst > $near} break
        puts $result [format "near %s %s %s %.6f %s" $corner $check $group $slack $name]
      }
    }
  }
}
close $result
file rename -force $::env(SDC_RESULT).part $::env(SDC_RESULT)
puts "SDC timing: [file tail $::env(SDC_FILE)] at [join $corners {, }]"
