# ============================================================================
# series_stages.tcl : setup slack into each series read stage
# ============================================================================

set database [expr {[info exists ::env(STAGES_DATABASE)] ? $::env(STAGES_DATABASE) : "6_final"}]
set routed   [expr {$database ne "synth"}]

if {$routed} { set ::clock_tree_built 1 }
source flow/common/setup.tcl
open_stage $database

set report   [expr {[info exists ::env(STAGES_REPORT)] ? $::env(STAGES_REPORT) : "$reports/$database.series_stages.txt"}]
set failures {}
set lines    {}

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off's slow extraction is taken only when it is newer than the
# database, since a rebuilt layout leaves it naming nets that are gone
set signoff_spef [file dirname $results]/signoff/$block/parasitics/slow_1p08V_125C.spef

if {!$routed} {
  set parasitics "none (synthesized netlist, ideal clock)"
} else {
  set_propagated_clock [all_clocks]
  if {[file exists $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $results/$database.odb]} {
    read_spef -corner slow $signoff_spef
    set parasitics "sign-off extraction, $signoff_spef"
  } else {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    set parasitics "flow extraction, $rcx_rules"
  }

  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend failures "parasitics: unread annotation report: $annotation"
  } elseif {$bare || $partial} {
    lappend failures "parasitics: $bare drivers without and $partial with partial parasitics"
  }
}
lappend lines "database:   $results/[expr {$routed ? "$database.odb" : "1_synth.v"}]"
lappend lines "parasitics: $parasitics"
lappend lines ""

# ============================================================================
# Stages
# ============================================================================

# Registers by the names that synthesis keeps, data pins alone, so that no
# scan path stands in for a missing functional one
set banks [get_cells -quiet * -filter "ref_name == $bank_master"]
if {[llength $banks] != 2} {
  lappend failures "banks: [llength $banks] instances of $bank_master, not 2"
}

proc data_pins_of {patterns} {
  get_pins -quiet [lmap pattern $patterns { string cat $pattern /D }]
}

set bank_pins {}
if {[llength $banks]} {
  set bank_pins [get_pins -quiet -of_objects $banks -filter {name =~ A_ADDR* || name == A_MEN}]
}

set stages [list \
  address "address register to bank A_ADDR and A_MEN" \
    [get_cells -quiet {u_search.rd_beam* u_search.rd_slot* u_search.rd_valid*}] \
    $bank_pins \
  bank    "bank A_DOUT to bank output register" \
    $banks \
    [data_pins_of {u_series_store.bank0_q* u_series_store.bank1_q*}] \
  merge   "bank output register to merge register" \
    [get_cells -quiet {u_series_store.bank0_q* u_series_store.bank1_q*}] \
    [data_pins_of {u_series_store.rd_data\[*}] \
  cross   "merge register to cross-product register" \
    [get_cells -quiet {u_series_store.rd_data\[*}] \
    [data_pins_of {u_search.u_cross.product_k1* u_search.u_cross.product_k2* u_search.u_cross.product_k3*}]]

lappend lines [format "%-8s %-42s %6s %9s %10s  %s" stage between starts "ends met" "slack (ns)" "worst path"]

# Every end of a stage must be reached from the stage before in one cycle,
# so that no bit of the read takes a register more or a path around one
foreach {stage between starts ends} $stages {
  if {![llength $starts] || ![llength $ends]} {
    lappend failures "$stage: [llength $starts] start and [llength $ends] end objects match"
    lappend lines [format "%-8s %-42s %6d %9s %10s" $stage $between [llength $starts] "0/[llength $ends]" none]
    continue
  }
  if {[catch {find_timing_paths -from $starts -to $ends -path_delay max -corner slow \
                -group_path_count [llength $ends] -endpoint_path_count 1} paths]} {
    set paths {}
  }
  set reached [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
  set met     "[llength $reached]/[llength $ends]"
  if {![llength $paths]} {
    lappend failures "$stage: no path from [llength $starts] starts to [llength $ends] ends"
    lappend lines [format "%-8s %-42s %6d %9s %10s" $stage $between [llength $starts] $met "no path"]
    continue
  }
  if {[llength $reached] != [llength $ends]} {
    lappend failures "$stage: [expr {[llength $ends] - [llength $reached]}] of [llength $ends] ends have no path from the stage before"
  }

  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  set from [get_full_name [get_property $worst startpoint]]
  set to   [get_full_name [get_property $worst endpoint]]
  lappend lines [format "%-8s %-42s %6d %9s %10.3f  %s -> %s" \
    $stage $between [llength $starts] $met [get_property $worst slack] $from $to]
}

# ============================================================================
# Verdict
# ============================================================================

lappend lines ""
foreach failure $failures { lappend lines "FAIL $failure" }
if {![llength $failures]} { lappend lines "PASS every stage of the series read has a timed path" }

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  error "series_stages: [llength $failures] failures"
}
