# ============================================================================
# check_bank_branch.tcl : series bank clock branches of the routed partition
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage 6_final
set_propagated_clock [all_clocks]

# A test case may spoil the design here, to prove that the check fails
if {[info exists ::env(BRANCH_CASE)]} {
  source $::env(BRANCH_CASE)
}

extract_parasitics -for_timing -ext_model_file $rcx_rules

# A_CLK against each of its registers, latest arrival at the slow corner and
# earliest at the fast corner
set arrival_bound 0.040

set report   [expr {[info exists ::env(BRANCH_REPORT)] ? $::env(BRANCH_REPORT) : "$reports/6_final.bank_branch.txt"}]
set design   [ord::get_db_block]
set failures {}
set lines    {}

proc is_buffer {inst} {
  set cell [get_cells [$inst getName]]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Banks
# ============================================================================

lappend lines [format "%-6s %5s  %-28s %5s %6s  %-17s %-17s %7s" \
  bank sinks "branch root" cells others "A_CLK-reg slow" "A_CLK-reg fast" "setup"]

foreach {name pattern} [list bank0 $bank0_pattern bank1 $bank1_pattern] {
  set banks {}
  foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [string match $pattern [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 1} {
    lappend failures "$name: [llength $banks] instances of $bank_master match $pattern"
    continue
  }
  set bank [lindex $banks 0]

  # The clock pin and every register whose D an A_DOUT pin drives
  set clock_pin [$bank findITerm A_CLK]
  set sinks     [list $clock_pin]
  set data      {}
  set outputs   0
  foreach output [$bank getITerms] {
    if {![string match A_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
    incr outputs
    foreach load [[$output getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        lappend sinks [$register findITerm CLK]
        lappend data  [pin_name $load]
      }
    }
  }
  if {[llength $sinks] != $outputs + 1} {
    lappend failures "$name: [expr {[llength $sinks] - 1}] registers on $outputs data outputs"
    continue
  }

  # Each sink's clock path, from the clock port down
  set paths {}
  foreach sink $sinks {
    set path {}
    set net  [$sink getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![is_buffer $driver]} break
      set path [linsert $path 0 $driver]
      set net  [[$driver getFirstInput] getNet]
    }
    lappend paths $path
  }

  # The cells that all paths share
  set common {}
  foreach cell [lindex $paths 0] {
    set shared 1
    foreach path $paths {
      if {[lindex $path [llength $common]] ne $cell} { set shared 0 }
    }
    if {!$shared} break
    lappend common $cell
  }
  if {![llength $common]} {
    lappend failures "$name: its sinks share no clock buffer"
    continue
  }
  set root [lindex $common end]

  # Every sink behind that cell must be one of the bank's
  set own    [lmap sink $sinks { pin_name $sink }]
  set others {}
  set cells  [list $root]
  while {[llength $cells]} {
    set cell  [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach load [[[$cell getFirstOutput] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_buffer [$load getInst]]} {
        lappend cells [$load getInst]
      } elseif {[pin_name $load] ni $own} {
        lappend others [pin_name $load]
      }
    }
  }
  if {[llength $others]} {
    lappend failures "$name: [$root getName] also clocks [llength $others] other sinks, such as [lindex $others 0]"
  }

  # The branch leaves the tree at the first shared cell that drives nothing
  # else
  set cells -
  if {![llength $others]} {
    for {set depth [expr {[llength $common] - 2}]} {$depth >= 0} {incr depth -1} {
      set loads 0
      foreach load [[[[lindex $common $depth] getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} { incr loads }
      }
      if {$loads != 1} break
      set root [lindex $common $depth]
    }
    set branch {}
    foreach path $paths {
      lappend branch {*}[lrange $path [lsearch $path $root] end]
    }
    set cells [llength [lsort -unique $branch]]
  }

  # Clock arrival of the registers against the clock pin
  set spans {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set clock_arrival [get_property [get_pins [pin_name $clock_pin]] $property]
    set low  1e9
    set high -1e9
    foreach sink [lrange $sinks 1 end] {
      set difference [expr {$clock_arrival - [get_property [get_pins [pin_name $sink]] $property]}]
      set low  [expr {min($low, $difference)}]
      set high [expr {max($high, $difference)}]
    }
    if {max(abs($low), abs($high)) > $arrival_bound} {
      lappend failures "$name: A_CLK lies [format %+.3f $low] to [format %+.3f $high] ns from its registers at the $corner corner, at most $arrival_bound allowed"
    }
    lappend spans [format "%+.3f .. %+.3f" $low $high]
  }

  # Setup of the bank's registers at the slow corner
  set ends  [find_timing_paths -to [get_pins $data] -path_delay max -corner slow -group_path_count 1]
  set setup untimed
  if {[llength $ends]} {
    set setup [format %+.3f [get_property [lindex $ends 0] slack]]
  }
  if {$setup eq "untimed" || $setup < 0} {
    lappend failures "$name: setup slack of its registers is $setup"
  }

  lappend lines [format "%-6s %5d  %-28s %5s %6d  %-17s %-17s %7s" \
    $name [llength $sinks] [$root getName] $cells [llength $others] {*}$spans $setup]
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures { lappend lines "FAIL $failure" }
if {![llength $failures]} { lappend lines "PASS bank branches" }

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  error "check_bank_branch: [llength $failures] failures"
}
