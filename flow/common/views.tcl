# ============================================================================
# views.tcl : a session's technology, cell and memory views for one corner
# ============================================================================
# One corner a session, so that no view written in it takes another corner's
# delays.

# Memory views are characterized at -55 C where the cells are at -40 C
set cell_corners   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The LEFs, and for a corner other than "lef" its Liberty views
proc read_corner_views {platform views corner} {
  global cell_corners memory_corners
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $views/lef/*.lef]] {
    read_lef $lef
  }
  if {$corner eq "lef"} {
    return
  }
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach lib [lsort [glob $views/lib/*_[dict get $memory_corners $corner].lib]] {
    read_liberty $lib
  }
}

# ============================================================================
# Extraction as in sign-off
# ============================================================================

# A database keeps the cut resistances that the flow's wire estimates set,
# a tenth of the technology LEF's on most cuts. The LEF's values are taken
# after the LEFs are read and put back after the database.
proc lef_cut_resistances {} {
  set ohms {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set ohms [$layer getName] [$layer getResistance]
    }
  }
  return $ohms
}

proc restore_cut_resistances {ohms} {
  dict for {name value} $ohms {
    [[ord::get_db_tech] findLayer $name] setResistance $value
  }
}

# Parasitics by the kit's rules, which are nominal only. Maximum and minimum
# RC scale every capacitance by 1.12 and 0.88 in the unit line, as the
# sign-off's timing does. The writer leaves the brackets bare in a name such
# as scan_in[0]_scan, where they are no bus index, and a timer then finds no
# such net, so they are escaped.
set rc_scales {max 1.12 nom 1 min 0.88}

proc write_scaled_spef {raw output scale} {
  set input   [open $raw]
  set rewrite [open $output w]
  set escaped 0
  set units   0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      incr units
    } elseif {[regexp {^(\*[0-9]+ )(\S*[^\\]\[[0-9]+\]\S+)$} $line -> index name]} {
      set line $index[regsub -all {([^\\])([][])} $name {\1\\\2}]
      incr escaped
    }
    puts $rewrite $line
  }
  close $input
  close $rewrite
  if {$units != 1} {
    error "views: $units capacitance unit lines in [file tail $output], one expected"
  }
  return $escaped
}
