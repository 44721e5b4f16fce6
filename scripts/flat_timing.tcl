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

# ============================================================================
# Paths across the partitions' edges
# ============================================================================

# The top's own registers and ports on one side, the copies' pins between
proc in_copy {name} {
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} { return $copy }
  }
  return ""
}

set top_starts [all_inputs -no_clocks]
set top_ends   [all_outputs]
foreach pin [all_registers -clock_pins] {
  if {[in_copy [get_full_name $pin]] eq ""} { lappend top_starts $pin }
}
foreach pin [all_registers -data_pins] {
  if {[in_copy [get_full_name $pin]] eq ""} { lappend top_ends $pin }
}
set edge_inputs  {}
set edge_outputs {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin direction] eq "input"} { lappend edge_inputs $pin } else { lappend edge_outputs $pin }
  }
}

# Early and late arrival of the rising clock edge at a register's clock pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " $line -> early late]} {
      return [list $early $late]
    }
  }
  error "flat_timing: no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
}

# Startpoint, endpoint and slack, then the path by level, each stage with
# its driving cells, its delay and the arrival at its last pin
proc boundary_path {title end check corner} {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  set points    [get_property $end points]
  set lines     [list [format "%s, slack %.3f ns" $title [get_property $end slack]]]
  lappend lines [format "  %-10s %s" startpoint "[get_full_name $start_pin] ([get_name [get_property $end startpoint_clock]])"]
  lappend lines [format "  %-10s %s" endpoint "[get_full_name $end_pin] ([get_name [get_property $end endpoint_clock]])"]
  lappend lines [format "  %-10s %6s %9s %9s  %s" stage cells delay arrival "last pin"]

  if {![get_property $start_pin is_port]} {
    foreach pin [get_pins -of_objects [get_property $start_pin instance]] {
      if {![get_property $pin is_register_clock]} continue
      lassign [clock_arrival $pin [get_name [get_property $end startpoint_clock]] $corner] early late
      lappend lines [format "  %-10s %6s %9s %9.3f  %s" clock - - [expr {$check eq "setup" ? $late : $early}] [get_full_name $pin]]
    }
  }
  set previous [get_property [lindex $points 0] arrival]
  lappend lines [format "  %-10s %6s %9s %9.3f  %s" launch - - $previous [get_full_name $start_pin]]
  set stage ""
  set cells 0
  set last  ""
  foreach point [concat $points {{}}] {
    set owner ""
    if {$point ne ""} {
      set pin   [get_property $point pin]
      set owner [in_copy [get_full_name $pin]]
      if {$owner eq ""} { set owner top }
    }
    if {$stage ne "" && $owner ne $stage} {
      set arrival [get_property $last arrival]
      lappend lines [format "  %-10s %6d %9.3f %9.3f  %s" $stage $cells [expr {$arrival - $previous}] $arrival \
        [get_full_name [get_property $last pin]]]
      set previous $arrival
      set cells    0
    }
    if {$point eq ""} break
    set stage $owner
    set last  $point
    if {[get_property $pin direction] eq "output" && $pin ne $start_pin} { incr cells }
  }

  set clock_pin [get_property $end endpoint_clock_pin]
  if {$clock_pin ne ""} {
    lassign [clock_arrival $clock_pin [get_name [get_property $end endpoint_clock]] $corner] early late
    set label [expr {[get_property $end_pin is_port] ? "reference" : "capture"}]
    lappend lines [format "  %-10s %6s %9s %9.3f  %s" $label - - [expr {$check eq "setup" ? $early : $late}] \
      [get_full_name $clock_pin]]
  }
  lappend lines [format "  %-10s %6s %9s %9.3f" required - - [get_property $end required]]
  return [join $lines \n]
}

puts $file "Worst paths across the partitions' edges, setup at slow and hold at fast, in ns"
puts $file ""

# A path of the scan ports, timed in func as well, is followed by the worst
# of the data ports
set scan_ports {scan_in* scan_out*}

proc is_scan_port {pin} {
  if {![get_property $pin is_port]} { return 0 }
  foreach pattern $::scan_ports {
    if {[string match $pattern [get_full_name $pin]]} { return 1 }
  }
  return 0
}

set data_starts [lmap pin $top_starts { expr {[is_scan_port $pin] ? [continue] : $pin} }]
set data_ends   [lmap pin $top_ends   { expr {[is_scan_port $pin] ? [continue] : $pin} }]
foreach {check side corner} {setup max slow hold min fast} {
  foreach {direction from through to data_from data_to} [list \
    "into a partition"   $top_starts $edge_inputs  {}        $data_starts {} \
    "out of a partition" {}          $edge_outputs $top_ends {}           $data_ends] {
    set variants [list $direction $from $to]
    while {[llength $variants]} {
      set variants [lassign $variants title from to]
      set options [list -through $through -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $from]} { lappend options -from $from }
      if {[llength $to]}   { lappend options -to $to }
      set ends [find_timing_paths {*}$options]
      if {![llength $ends]} {
        error "flat_timing: no $check path $title at $corner"
      }
      set end [lindex $ends 0]
      puts $file [boundary_path "$check, $title" $end $check $corner]
      puts $file ""
      if {$title eq $direction && ([is_scan_port [get_property $end startpoint]] || [is_scan_port [get_property $end endpoint]])} {
        lappend variants "$direction, data ports" $data_from $data_to
      }
    }
  }
}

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
