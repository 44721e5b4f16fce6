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
# RC scale every capacitance by 1.12 and 0.88, as the sign-off's timing does:
# in the unit line for the flow's own views, or with "values" in each ground
# and coupling capacitance and net total under the standard unit line, as
# delivered. The writer leaves the brackets bare in a name such as
# scan_in[0]_scan, where they are no bus index, and a timer then finds no
# such net, so they are escaped. The date line is emptied, so that two
# extractions of one layout give the same file.
set rc_scales {max 1.12 nom 1 min 0.88}

proc write_scaled_spef {raw output scale {where unit}} {
  set input   [open $raw]
  set rewrite [open $output w]
  set escaped 0
  set units   0
  set section ""
  set scaled  0
  while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    } elseif {$line eq "*C_UNIT 1 PF"} {
      if {$where eq "unit"} {
        set line "*C_UNIT $scale PF"
      }
      incr units
    } elseif {[regexp {^(\*[0-9]+ )(\S*[^\\]\[[0-9]+\]\S+)$} $line -> index name]} {
      set line $index[regsub -all {([^\\])([][])} $name {\1\\\2}]
      incr escaped
    } elseif {$where eq "values"} {
      if {[string index $line 0] eq "*"} {
        set section [lindex [split $line " "] 0]
        if {$section eq "*D_NET"} {
          set line [scale_last_field $line $scale]
          incr scaled
        }
      } elseif {$section eq "*CAP" && $line ne ""} {
        set line [scale_last_field $line $scale]
        incr scaled
      }
    }
    puts $rewrite $line
  }
  close $input
  close $rewrite
  if {$units != 1} {
    error "views: $units capacitance unit lines in [file tail $output], one expected"
  }
  if {$where eq "values" && !$scaled} {
    error "views: no capacitance scaled in [file tail $output]"
  }
  return $escaped
}

proc scale_last_field {line scale} {
  if {$scale == 1} {
    return $line
  }
  set fields [split $line " "]
  set value  [lindex $fields end]
  if {![string is double -strict $value]} {
    error "views: no capacitance at the end of the SPEF line '$line'"
  }
  lset fields end [format %.6g [expr {$value * $scale}]]
  join $fields " "
}
