# ============================================================================
# abstract.tcl : partition LEF or one corner's timing view
# ============================================================================

set source   $::env(ABSTRACT_SOURCE)
set sdc      $::env(ABSTRACT_SDC)
set corner   $::env(ABSTRACT_CORNER)
set output   $::env(ABSTRACT_OUTPUT)
set views    $::env(FLOW_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ============================================================================
# Views and database
# ============================================================================

source flow/common/views.tcl
read_corner_views $platform $views $corner
set cut_ohms [lef_cut_resistances]
read_db $source
restore_cut_resistances $cut_ohms

# ============================================================================
# Physical abstract
# ============================================================================

# Metal1 to Metal5 are closed over the partition but for a band along its
# edges, where they keep their own shapes. A cover over the whole partition
# also covers its signal pins, which the top's wires then cannot reach. Its
# TopMetal1 holds only the supply straps, which are its pins, so that layer's
# cover is taken out: the top's straps lie on the pins and its wires pass
# between them.
set edge_band 2.0
if {$corner eq "lef"} {
  write_abstract_lef -bloat_factor 10 -edge_detail $edge_band $output.full
  set lines {}
  set in_cover 0
  set on_top_metal 0
  set file [open $output.full]
  foreach line [split [read -nonewline $file] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_cover 1 }
    if {$in_cover && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set on_top_metal [expr {$layer eq "TopMetal1"}]
    }
    if {$in_cover && [regexp {^\s*END\s*$} $line]} {
      set in_cover 0
      set on_top_metal 0
    }
    if {!$on_top_metal} { lappend lines $line }
  }
  close $file
  set file [open $output w]
  puts $file [join $lines \n]
  close $file
  file delete $output.full
  exit
}

# ============================================================================
# Timing view
# ============================================================================

# Stages from the clock tree (4) on give the tree's latency to the view, and
# routed stages (5) give extracted loads
scan [file tail $source] %d stage
set tree_built [expr {$stage >= 4}]
set routed     [expr {$stage >= 5}]

set ::clock_tree_built $tree_built
read_sdc $sdc
source $platform/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# Routed wires take the final DEF's parasitics from the sign-off's
# extractor, scaled to the RC of the corner
if {$routed} {
  set spef $::env(ABSTRACT_SPEF)
  if {$spef eq "" || ![file exists $spef]} {
    error "abstract: a routed view needs the parasitics of the final DEF, and none were given for [file tail $source]"
  }
  set rc     [dict get {slow max typ nom fast min} $corner]
  set scaled $output.$rc.spef
  write_scaled_spef $spef $scaled [dict get $rc_scales $rc]
  read_spef $scaled
  file delete $scaled
} else {
  estimate_parasitics -placement
}

puts "Abstract: $corner view of [file tail $source], tree [expr {$tree_built ? "built" : "ideal"}], wires [expr {$routed ? "extracted" : "estimated"}]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name sap_sector_$corner -cell_name sap_sector $output
