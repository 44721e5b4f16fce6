# ============================================================================
# setup.tcl : views, block settings and stage loading
# ============================================================================

set block    $::env(FLOW_BLOCK)
set results  $::env(FLOW_RESULTS)
set reports  $::env(FLOW_REPORTS)
set views    $::env(FLOW_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ============================================================================
# Kit
# ============================================================================

set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script     $platform/setRC.tcl
set rcx_rules     $platform/rcx_patterns.rules

set site          CoreSite
set row_height    3.78
set site_width    0.48

set antenna_diode sg13g2_antennanp
set fill_cells    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dont_use      {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Scan twins of the kit's flops, by pin names
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

source flow/$block/settings.tcl

# ============================================================================
# Views
# ============================================================================

# The memory views hold only the shapes in use, so the withdrawn macro can't
# be loaded by any step
read_lef $tech_lef
read_lef $cell_lef
foreach lef [lsort [glob $views/lef/*.lef]] {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
read_liberty -corner fast $fast_cell_lib
foreach lib [lsort [glob $views/lib/*_slow_*.lib]] {
  read_liberty -corner slow $lib
}
foreach lib [lsort [glob $views/lib/*_fast_*.lib]] {
  read_liberty -corner fast $lib
}

# ============================================================================
# Stages
# ============================================================================

# A stage starts from the database of the one before, with the functional
# constraints and the kit's wire values
proc open_stage {name} {
  global results top sdc_func rc_script dont_use
  if {$name eq "synth"} {
    read_verilog $results/1_synth.v
    link_design $top
  } else {
    read_db $results/$name.odb
  }
  read_sdc $sdc_func
  source $rc_script
  set_dont_use $dont_use
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

proc save_timing_report {name} {
  global reports
  set file $reports/$name.setup.txt
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $file
  report_worst_slack -max -digits 3
}

# ============================================================================
# Held nets
# ============================================================================

# Nets that the block holds out of every repair and buffering, such as an
# SRAM's outputs into the registers at its pins, which must see no logic
# between
proc hold_block_nets {} {
  if {![info exists ::held_output_pins]} return
  foreach {master pins} $::held_output_pins {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      foreach iterm [$inst getITerms] {
        if {[string match $pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# ============================================================================
# Hold into memories
# ============================================================================

# Hold repair gives a memory's inputs more than the clock's own uncertainty
# where the settings ask for it. The sign-off extraction puts the memory
# clock branches later than the repair's estimates do, and the memories'
# hold times are large, so these inputs lose more of their margin.
proc memory_hold_uncertainty {on} {
  if {![info exists ::memory_hold_uncertainty]} return
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins "[$inst getName]/A_CLK" }
  }
  if {![llength $pins]} return
  if {$on} {
    set_clock_uncertainty -hold $::memory_hold_uncertainty [get_pins $pins]
  } else {
    unset_clock_uncertainty -hold [get_pins $pins]
  }
}

# ============================================================================
# Hold into segment stages
# ============================================================================

# A segment's plain flop takes its D straight from the Q of the stage before,
# whose clock gate hangs beside its own, and holds with about 0.1 ns to spare
# and no cell at all. That is just short of the block's hold margin, at which
# every stage of the search queue took a hold cell. Hold repair leaves such a
# net alone where its slack reaches the settings' smaller margin for segments.
proc segment_hold_exemption {on} {
  global segment_hold_margin scan_twins segment_exempt_nets
  if {![info exists segment_hold_margin]} return
  if {!$on} {
    foreach net $segment_exempt_nets { $net setDoNotTouch 0 }
    set segment_exempt_nets {}
    return
  }
  set segment_exempt_nets {}
  set stages 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [dict keys $scan_twins]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    incr stages
    set slack [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/D"] slack_min]
    if {$slack >= $segment_hold_margin} {
      $net setDoNotTouch 1
      lappend segment_exempt_nets $net
    }
  }
  puts "Hold: [llength $segment_exempt_nets] of $stages segment stages reach $segment_hold_margin ns and are left alone"
}
