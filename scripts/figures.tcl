# ============================================================================
# figures.tcl : utilization, cell counts and port-register clock arrival
# ============================================================================

set stage [expr {[info exists ::env(FIGURES_STAGE)] ? $::env(FIGURES_STAGE) : "6_final"}]
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
source flow/common/setup.tcl

# The stages before the final one are read where they were run, which for an
# ECO'd top is the top that it started from
set earlier_results [expr {[info exists ::env(FIGURES_EARLIER)] ? $::env(FIGURES_EARLIER) : $results}]
if {$stage ne "6_final"} {
  set results $earlier_results
}
open_stage $stage

set design   [ord::get_db_block]
set dbu      [$design getDefUnits]
set failures {}

proc microns2 {area} {
  global dbu
  expr {double($area) / $dbu / $dbu}
}

# Overlaps counted once, and only inside the core
proc covered_area {shapes} {
  global core_set
  if {![llength $shapes]} { return 0.0 }
  set union [lindex $shapes 0]
  foreach shape [lrange $shapes 1 end] {
    set union [odb::orSet $union $shape]
  }
  set area 0.0
  foreach rect [odb::getRectangles [odb::andSet $union $core_set]] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

# ============================================================================
# Utilization
# ============================================================================

# Each row is written by the session of its own stage and collected by the
# final one
if {$stage ne "6_final"} {
  set core            [$design getCoreArea]
  set core_set        [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area       [expr {double([$core dx]) * [$core dy]}]
  set cells           0
  set cell_area       0.0
  set memories        0
  set memory_area     0.0
  set partitions      0
  set partition_area  0.0
  set macro_shapes    {}
  set blockage_shapes {}
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[info exists partition_master] && [$master getName] eq $partition_master} {
        incr partitions
        set partition_area [expr {$partition_area + $area}]
      } else {
        incr memories
        set memory_area [expr {$memory_area + $area}]
      }
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach blockage [$design getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set box [$blockage getBBox]
    lappend blockage_shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Starting utilization: cells and macros over the whole core, as the
  # partition's outline is sized from the synthesized netlist. Blockages,
  # the top's keep-out among them, stay in the core and count as neither.
  if {$stage eq "2_1_floorplan"} {
    set used_area [expr {$cell_area + $memory_area + $partition_area}]
    if {!$cells || $core_area <= 0} {
      error "figures: $stage of $block has $cells standard cells and [format %.0f [microns2 $core_area]] um2 of core"
    }
    set row [format "%s %d %.0f %d %.0f %d %.0f %.0f %.0f %.2f%%" $stage \
      $cells [microns2 $cell_area] $memories [microns2 $memory_area] $partitions [microns2 $partition_area] \
      [microns2 [covered_area $blockage_shapes]] [microns2 $core_area] [expr {100.0 * $used_area / $core_area}]]
    set handle [open $reports/$stage.figures.txt w]
    puts $handle $row
    close $handle
    puts $row
    exit
  }

  # Free-core utilization: standard-cell area over the core less the macros,
  # the partitions and the placement blockages that allow no cell at all
  set blocked_area [covered_area [concat $macro_shapes $blockage_shapes]]
  set free_area    [expr {$core_area - $blocked_area}]
  if {!$cells || $free_area <= 0} {
    error "figures: $stage of $block has $cells standard cells and [format %.0f [microns2 $free_area]] um2 of free core"
  }

  set row [format "%-10s %7d %12.0f %12.0f %12.0f %12.0f %7.2f%%" $stage $cells [microns2 $cell_area] \
    [microns2 $core_area] [microns2 $blocked_area] [microns2 $free_area] [expr {100.0 * $cell_area / $free_area}]]
  set handle [open $reports/$stage.figures.txt w]
  puts $handle $row
  close $handle
  puts $row
  exit
}

set origin $results/6_final.odb
if {$earlier_results ne $results} {
  append origin ", earlier stages from $earlier_results"
}
set lines [list "$block figures from $origin" ""]

# The row of an earlier stage, if its session wrote one after the database
proc earlier_row {earlier fields} {
  global reports earlier_results failures
  set file $reports/$earlier.figures.txt
  if {![file exists $file] || ![file exists $earlier_results/$earlier.odb]
      || [file mtime $file] < [file mtime $earlier_results/$earlier.odb]} {
    lappend failures "no utilization row of $earlier newer than its database ($file)"
    return
  }
  set handle [open $file]
  set row [string trim [read $handle]]
  close $handle
  if {[lindex $row 0] ne $earlier || [llength $row] != $fields} {
    lappend failures "unparsed utilization row in $file: $row"
    return
  }
  return $row
}

lappend lines "Starting utilization at 2_1_floorplan: standard cells and macros over the core"
lappend lines ""
set row [earlier_row 2_1_floorplan 10]
if {$row ne ""} {
  lappend lines [format "%-34s %8s %12s" part count um2]
  foreach label {"standard cells" memories partitions} {count area} [lrange $row 1 6] {
    lappend lines [format "%-34s %8d %12.0f" $label $count $area]
  }
  lassign [lrange $row 7 end] blocked_area core_area starting_utilization
  lappend lines [format "%-34s %8s %12.0f" "core" "" $core_area]
  lappend lines [format "%-34s %8s %12.0f" "full placement blockages in core" "" $blocked_area]
  lappend lines [format "%-34s %8s %12s" "starting utilization" "" $starting_utilization]
  lappend lines ""
  lappend lines "Memories and partitions are the macros. Blockages stay in the core and count as"
  lappend lines "neither cells nor macros."
}
lappend lines ""

lappend lines "Free-core utilization: standard-cell area over the core less macros, partitions and full placement blockages"
lappend lines ""
lappend lines [format "%-10s %7s %12s %12s %12s %12s %8s" stage cells "cells um2" "core um2" "blocked um2" "free um2" util]
foreach earlier {2_3_pdn 3_3_place} {
  set row [earlier_row $earlier 7]
  if {$row ne ""} {
    lappend lines $row
  }
}
lappend lines ""

# ============================================================================
# Placed cells
# ============================================================================

# Every instance that is not a macro or partition, by the LEF class of its
# master. Fill covers the decap cells, which share its class.
set classes {
  CORE_SPACER      "fill and decap"
  CORE_WELLTAP     "tap"
  CORE_ANTENNACELL "antenna diode"
}
set counts    [dict create logic 0 "fill and decap" 0 tap 0 "antenna diode" 0]
set unplaced  0
set copies    0
set macros    0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[info exists partition_master] && [$master getName] eq $partition_master} {
      incr copies
    } else {
      incr macros
    }
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set type [$master getType]
  dict incr counts [expr {[dict exists $classes $type] ? [dict get $classes $type] : "logic"}]
}
set placed  [tcl::mathop::+ {*}[dict values $counts]]
set logic   [dict get $counts logic]
if {!$logic} {
  lappend failures "no placed logic cell in 6_final"
}

lappend lines "Placed cells, macros and partitions left out"
lappend lines ""
lappend lines [format "%-34s %8s" class count]
dict for {class count} $counts {
  lappend lines [format "%-34s %8d" $class $count]
}
lappend lines [format "%-34s %8d" "placed cells" $placed]
lappend lines [format "%-34s %8d" "without fill, tap and diodes" $logic]
lappend lines [format "%-34s %8d" "unplaced cells" $unplaced]
lappend lines [format "%-34s %8d" "macros" $macros]
if {$copies} {
  lappend lines [format "%-34s %8d" "partitions" $copies]
}
lappend lines ""

# All levels, from the partition's own report of the same run
if {$copies} {
  set partition_results [file dirname $results]/$partition_master
  set file $partition_results/reports/6_final.figures.txt
  set partition_placed ""
  set partition_logic  ""
  if {![file exists $file] || [file mtime $file] < [file mtime $partition_results/6_final.odb]} {
    lappend failures "no figures of $partition_master newer than its database ($file)"
  } else {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      regexp {^placed cells\s+([0-9]+)$} $line -> partition_placed
      regexp {^without fill, tap and diodes\s+([0-9]+)$} $line -> partition_logic
    }
    close $handle
    if {$partition_placed eq "" || $partition_logic eq ""} {
      lappend failures "no placed cell counts in $file"
    }
  }
  if {![info exists ::env(FIGURES_PLANNED_CELLS)]} {
    lappend failures "FIGURES_PLANNED_CELLS gives no planned size"
  } elseif {$partition_placed ne "" && $partition_logic ne ""} {
    set planned $::env(FIGURES_PLANNED_CELLS)
    set total_placed [expr {$copies * $partition_placed + $placed}]
    set total_logic  [expr {$copies * $partition_logic + $logic}]
    lappend lines "All levels: $copies partitions and the top, against $planned planned cells"
    lappend lines ""
    lappend lines [format "%-34s %8s %8s %8s" count partition total "to plan"]
    lappend lines [format "%-34s %8d %8d %7.2fx" "placed cells" $partition_placed $total_placed [expr {double($total_placed) / $planned}]]
    lappend lines [format "%-34s %8d %8d %7.2fx" "without fill, tap and diodes" $partition_logic $total_logic [expr {double($total_logic) / $planned}]]
    lappend lines ""
  }
}

# ============================================================================
# Port registers
# ============================================================================

extract_parasitics -for_timing -ext_model_file $rcx_rules
set_propagated_clock [all_clocks]

# A register's D from a data input, or its Q or Q_N to an output, with only
# buffers and inverters between. Scan ports are left out, since they reach
# the chains' ends only, and a failing case leaves out every port.
set left_out [list $scan_in_port* $scan_out_port* $scan_enable $test_mode]
if {[info exists ::env(FIGURES_LEFT_OUT)]} {
  set left_out $::env(FIGURES_LEFT_OUT)
}

proc is_left_out {name} {
  foreach pattern $::left_out {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set buffer_masters {}
proc is_buffer {inst} {
  global buffer_masters
  set name [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set buffer_masters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  dict get $buffer_masters $name
}

# The database keeps the escapes of names such as q\[3\], the timer not
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock]}
}

set registers {}
set ports     {}
set bare      {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {[is_left_out $name]} continue
  set bterm [$design findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  lappend ports $name
  set found [dict size $registers]
  set nets  [list [$bterm getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        dict set registers [plain_name $inst] input
      }
    }
  }
  if {[dict size $registers] == $found} { lappend bare $name }
}
foreach port [all_outputs] {
  set name [get_name $port]
  if {[is_left_out $name]} continue
  set bterm [$design findBTerm $name]
  if {$bterm eq "NULL"} continue
  lappend ports $name
  set net    [$bterm getNet]
  set driven 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      if {[is_register $inst] && [[$driver getMTerm] getName] in {Q Q_N}} {
        set register [plain_name $inst]
        dict set registers $register [expr {[dict exists $registers $register] ? "both" : "output"}]
        set driven 1
      }
      break
    }
  }
  if {!$driven} { lappend bare $name }
}

# ============================================================================
# Clock arrival
# ============================================================================

# Late arrival of the rising edge at each port register's clock pin, with the
# constraints' derate, at each corner. Skew is the spread of these arrivals.
proc late_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) " $line -> early late] && [string is double -strict $late]} {
      return $late
    }
  }
  error "figures: no rising arrival of $clock at [get_full_name $pin] at the $corner corner: $text"
}

lappend lines "Clock arrival at port registers, late and derated, in ns"
lappend lines ""
lappend lines [format "%-9s %-6s %6s %6s %6s %9s %9s %9s" clock corner inputs outputs both earliest latest skew]
set clocked {}
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set pins  {}
  set sides [dict create input 0 output 0 both 0]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set full [get_full_name $pin]
    set inst [string range $full 0 [expr {[string last / $full] - 1}]]
    if {[dict exists $registers $inst]} {
      lappend pins $pin
      dict set clocked $inst 1
      dict incr sides [dict get $registers $inst]
    }
  }
  if {![llength $pins]} {
    lappend failures "no port register on $name"
    continue
  }
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins { late_arrival $pin $name $corner }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-9s %-6s %6d %6d %6d %9.3f %9.3f %9.3f" $name $corner \
      [dict get $sides input] [dict get $sides output] [dict get $sides both] $earliest $latest [expr {$latest - $earliest}]]
  }
}
foreach register [dict keys $registers] {
  if {![dict exists $clocked $register]} {
    lappend failures "port register $register is on no clock"
  }
}
lappend lines ""
lappend lines "Port registers take D from a data input or drive an output from Q, through buffers and"
lappend lines "inverters only. The clock ports are left out, and so are [join $left_out {, }]."
set buses {}
foreach name $bare {
  dict incr buses [regsub {\[[0-9]+\]$} $name {}]
}
set named [lmap {name bits} [lsort -dictionary -stride 2 $buses] { expr {$bits > 1 ? "$name ($bits bits)" : $name} }]
if {[llength $bare]} {
  lappend lines "Of [llength $ports] data ports, [llength $bare] reach no register that way:"
  lappend lines [join $named {, }]
} else {
  lappend lines "Each of the [llength $ports] data ports reaches a register that way."
}
lappend lines ""

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures { lappend lines "FAIL $failure" }

set handle [open $reports/6_final.figures.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  error "figures: [llength $failures] figures not found"
}
