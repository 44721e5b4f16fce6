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
