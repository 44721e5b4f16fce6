# ============================================================================
# handoff_sdc_design.tcl : netlist, views and parasitics of an SDC session
# ============================================================================

source flow/common/views.tcl

proc session_list {name} {
  expr {[info exists ::env($name)] ? $::env($name) : {}}
}

# Without LEFs the session holds the timing views alone, as a chip's timer
# would. With several corners each has its own Liberty and parasitics.
proc read_design {} {
  global cell_corners memory_corners
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set corners  $::env(SDC_CORNERS)

  if {[session_list SDC_WITH_LEF] eq "1"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef [session_list SDC_LEFS] {
      read_lef $lef
    }
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach folder [session_list SDC_MEMORY_LIBS] {
      lappend libs {*}[lsort [glob -nocomplain $folder/*_[dict get $memory_corners $corner].lib]]
    }
    lappend libs {*}[session_list SDC_LIBS_$corner]
    foreach lib $libs {
      if {![file exists $lib]} {
        error "sdc session: $lib is missing"
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }

  read_verilog $::env(SDC_NETLIST)
  link_design $::env(SDC_TOP)
}

proc read_parasitics {} {
  set corners $::env(SDC_CORNERS)
  foreach corner $corners {
    set spef $::env(SDC_SPEF_$corner)
    if {![file exists $spef]} {
      error "sdc session: $spef is missing"
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}
