# ============================================================================
# handoff_sdc_write.tcl : stand-alone SDC from a project constraint file
# ============================================================================

source scripts/handoff_sdc_design.tcl

set input  $::env(SDC_INPUT)
set output $::env(SDC_OUTPUT)

read_design
read_parasitics
set ::clock_tree_built 1

# ============================================================================
# Recorded commands
# ============================================================================

namespace eval render {
  variable sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_port_fanout_number set_propagated_clock set_sense
    set_timing_derate
  }
  variable query_commands {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_nets get_pins get_ports
  }
  variable calls      {}
  variable queries    {}
  variable references {}
  variable propagated {}
}

# Only calls from the file itself count, not those inside the sign-off's script
proc render::entered {command op} {
  variable calls
  if {[info level] == 1} {
    lappend calls $command
  }
}

proc render::queried {command code result op} {
  variable queries
  if {[info level] == 1 && $code == 0} {
    dict set queries $result [render::words $command]
  }
}

proc render::resolved {command code result op} {
  variable references
  if {[info level] == 1 && $code == 0} {
    lappend references [list [lindex $command 1] $result]
  }
}

foreach command $render::sdc_commands {
  if {[llength [info commands ::$command]]} {
    trace add execution ::$command enter render::entered
  }
}
foreach command $render::query_commands {
  if {[llength [info commands ::$command]]} {
    trace add execution ::$command leave render::queried
  }
}

# The sign-off script defines its procedures anew each time a file sources it
proc render::watch_arrival {} {
  if {[llength [info commands ::at_mean_arrival]] && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave render::resolved
  }
}

# ============================================================================
# Literal words
# ============================================================================

# A list of plain names is written in one pair of braces, as a person
# would, where Tcl would brace each name that holds a bracket
proc render::literal {word} {
  if {[regexp {^[-A-Za-z0-9_.:/*?+]+$} $word]} {
    return $word
  }
  if {[string is list $word] && [llength $word] > 0} {
    set plain 1
    foreach element $word {
      if {![regexp {^[^\s{}\\"]+$} $element]} {
        set plain 0
      }
    }
    if {$plain} {
      return "{[join $word { }]}"
    }
  }
  return [list $word]
}

proc render::words {command} {
  set words {}
  foreach word $command {
    lappend words [render::literal $word]
  }
  return [join $words " "]
}

proc render::object_query {objects} {
  set kinds {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
  set kind  ""
  set names {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type] || ![dict exists $kinds $type]} {
      return ""
    }
    if {$kind ne "" && $type ne $kind} {
      error "handoff sdc: objects of two kinds in one word: $objects"
    }
    set kind $type
    if {$type eq "LibertyCell"} {
      lappend names [get_name [$object liberty_library]]/[get_name $object]
    } else {
      lappend names [get_full_name $object]
    }
  }
  if {$kind eq ""} {
    return ""
  }
  set names [lsort -unique $names]
  if {[llength $names] == 1} {
    set names [lindex $names 0]
  }
  return "\[[dict get $kinds $kind] [render::literal $names]\]"
}

proc render::word {word} {
  variable queries
  if {[dict exists $queries $word]} {
    return "\[[dict get $queries $word]\]"
  }
  set objects [render::object_query $word]
  if {$objects ne ""} {
    return $objects
  }
  return [render::literal $word]
}

proc render::command {command} {
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {
    lappend words [render::word $word]
  }
  return [join $words " "]
}

# ============================================================================
# Project file, command by command
# ============================================================================

# Each complete command runs where read_sdc would run it. One that holds no
# substitution is copied as written, so that its layout stays. Any other is
# written from the calls that it made, with every object and value literal.
set variable_commands {set lappend append incr unset for foreach while if}
set file  [open $input]
set lines [split [read $file] \n]
close $file
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set written {}
set created {}
set chunk   ""
set first   0
set number  0
set dropped 0
foreach line $lines {
  incr number
  if {$chunk eq ""} {
    set first $number
    if {[regexp {^\s*$} $line] && $dropped} {
      continue
    }
    if {[regexp {^\s*(#.*)?$} $line]} {
      lappend written $line
      set dropped 0
      continue
    }
  }
  append chunk $line \n
  if {[string index $line end] eq "\\" || ![info complete $chunk]} {
    continue
  }

  set name [lindex [regexp -inline {^\s*(\S+)} $chunk] 1]
  set render::calls {}
  set render::references {}
  if {[catch {uplevel #0 $chunk} message]} {
    error "handoff sdc: [file tail $input]:$first: $message"
  }
  render::watch_arrival

  set before [llength $written]
  if {$name eq "source"} {
    if {[llength $render::calls]} {
      error "handoff sdc: [file tail $input]:$first: a sourced file set constraints"
    }
  } elseif {$name in $render::sdc_commands && ![llength $render::calls]} {
    error "handoff sdc: [file tail $input]:$first: $name ran no command that can be written"
  } elseif {$name in $render::sdc_commands && ![regexp {\$|\{\*\}} $chunk]
            && [llength $render::calls] == 1} {
    lappend written {*}[split [string trimright $chunk \n] \n]
  } elseif {$name in $render::sdc_commands || $name in $variable_commands} {
    foreach call $render::calls {
      lappend written [render::command $call]
    }
  } else {
    error "handoff sdc: [file tail $input]:$first: $name can't be written as a standard command"
  }
  set dropped [expr {[llength $written] == $before}]

  foreach call $render::calls {
    if {[lindex $call 0] eq "create_clock"} {
      set at [lsearch -exact $call -name]
      set clock [expr {$at < 0 ? [get_name [lindex $call end]] : [lindex $call $at+1]}]
      dict set created $clock [expr {[llength $written] - 1}]
    }
  }

  # The sign-off script propagates every clock when it first resolves a pin
  foreach reference $render::references {
    lassign $reference clock words
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff sdc: [file tail $input]:$first: $clock has no built tree, so no reference pin"
    }
    puts "Handoff SDC: $clock port delays from [get_full_name [lindex $words $at+1]]"
    foreach clock [all_clocks] {
      if {![$clock is_virtual] && [get_name $clock] ni $render::propagated} {
        lappend render::propagated [get_name $clock]
      }
    }
  }
  set chunk ""
}
if {$chunk ne ""} {
  error "handoff sdc: [file tail $input] ends inside a command"
}

# Each propagated clock right after its definition, from the last
set places {}
foreach clock $render::propagated {
  if {![dict exists $created $clock]} {
    error "handoff sdc: [file tail $input] propagates $clock, which it does not create"
  }
  lappend places [list [dict get $created $clock] $clock]
}
foreach place [lsort -decreasing -integer -index 0 $places] {
  lassign $place at clock
  set written [linsert $written $at+1 "set_propagated_clock \[get_clocks $clock\]"]
}

# The banner names the written file, and the origin follows it
set corners $::env(SDC_CORNERS)
if {[llength $corners] == 1} {
  set where "at the $corners corner, for its Liberty and parasitics alone"
} else {
  set where "over the [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] corners"
}
set banner_name [lsearch -glob $written "# [file tail $input] : *"]
if {$banner_name >= 0} {
  lset written $banner_name [string map [list "# [file tail $input] : " "# [file tail $output] : "] [lindex $written $banner_name]]
}
set origin "Written by make handoff from the project's [file tail $input]. Clocks are propagated, and each port delay counts from the clock pin of the register nearest the mean clock arrival on the final layout, $where."
set wrapped {}
set row "#"
foreach word $origin {
  if {[string length "$row $word"] > 78} {
    lappend wrapped $row
    set row "#"
  }
  append row " $word"
}
lappend wrapped $row ""
set banner [lsearch -exact $written ""]
set written [linsert $written [expr {$banner < 0 ? 0 : $banner + 1}] {*}$wrapped]

# One blank line between groups, none at the end
set text  {}
set blank 1
foreach line $written {
  if {[string trim $line] eq ""} {
    if {!$blank} {
      lappend text ""
    }
    set blank 1
  } else {
    lappend text $line
    set blank 0
  }
}
if {[lindex $text end] eq ""} {
  set text [lrange $text 0 end-1]
}

set file [open $output w]
puts $file [join $text \n]
close $file
puts "Handoff SDC: [file tail $output] from [file tail $input], [llength $text] lines"
