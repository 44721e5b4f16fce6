# ============================================================================
# flat_timing.tcl : func timing across the top and its partitions
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top        $::env(FLAT_TOP)
set partition  $::env(FLAT_PARTITION)
set netlists   [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)]
set spefs      [list $::env(FLAT_PARTITION_SPEF) $::env(FLAT_TOP_SPEF)]
set memories   $::env(FLAT_MEMORY_VIEWS)
set sdc        $::env(FLAT_SDC)

foreach file [concat $netlists $spefs [list $sdc]] {
  if {![file exists $file]} {
    error "flat_timing: $file is missing"
  }
}

# ============================================================================
# Views
# ============================================================================

# The partition enters as its netlist, so its abstract is not read
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $memories/lef/*.lef]] {
  read_lef $lef
}

# Memory views are characterized at -55 C where the cells are at -40 C
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [lsort [glob $memories/lib/*_slow_1p08V_125C.lib]] {
  read_liberty -corner slow $lib
}
foreach lib [lsort [glob $memories/lib/*_fast_1p32V_m55C.lib]] {
  read_liberty -corner fast $lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach netlist $netlists {
  read_verilog $netlist
}
# Kept hierarchical, so that each copy's parasitics go under its instance
link_design -hier $top

# Each copy but the first is linked as a module of its own name
set copies {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [get_property $cell ref_name] in [list $partition ${partition}_$name]} {
    lappend copies $name
  }
}
if {![llength $copies]} {
  error "flat_timing: $top holds no copy of $partition"
}
puts "Flat timing: $partition as its netlist in [join $copies {, }]"

proc read_parasitics {} {
  global copies spefs
  lassign $spefs partition_spef top_spef
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

# The constraints' port budgets count from the registers' clock arrival,
# which needs the parasitics. Loads set by the constraints are timed right
# only once the parasitics are read again after them.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# ============================================================================
# Report
# ============================================================================

set file [open $::env(FLAT_REPORT) w]
puts $file [format "%-6s %-5s %10s" corner check "slack (ns)"]
set failures {}
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 }
    set slacks {}
    foreach line [lrange [split $text \n] 2 end] {
      if {[string is double -strict [lindex $line end]]} { lappend slacks [lindex $line end] }
    }
    if {![llength $slacks]} {
      error "flat_timing: no $check slack at $corner: $text"
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    puts $file [format "%-6s %-5s %10.3f" $corner $check $slack]
    if {$slack < 0} { lappend failures "$check at $corner, $slack ns" }
  }
}
puts $file ""
with_output_to_variable annotation { report_parasitic_annotation }
puts $file $annotation
foreach corner {slow fast} {
  with_output_to_variable paths { report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 3 }
  puts $file $paths
  with_output_to_variable paths { report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 3 }
  puts $file $paths
}
close $file

if {[llength $failures]} {
  error "flat_timing: negative slack: [join $failures {; }]"
}
puts "Flat timing: no negative slack at slow or fast"
