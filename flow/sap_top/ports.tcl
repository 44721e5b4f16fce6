# ============================================================================
# ports.tcl : distance from core-domain ports to their registers
# ============================================================================

source flow/common/setup.tcl
source flow/sap_top/procs.tcl
open_stage 3_3_place

set design [ord::get_db_block]

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Registers of each port
# ============================================================================

# The sector ports pass straight to the partitions, which register them, so
# only the fenced ports, strobes and stream, are the top's to register. A
# port's register is the one that an input reaches through buffers alone, or
# the one that drives an output. An input that reaches registers only through
# logic (snd_tready, which enables the output stage) counts its nearest
# register. The farthest register reached in one cycle is listed beside.
set rows     {}
set failures 0
foreach port [get_ports [concat {*}$fenced_ports]] {
  set name  [get_full_name $port]
  set bterm [$design findBTerm $name]
  lassign [centre [$bterm getBBox]] pin_x pin_y
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set reached [get_fanin -to $port -startpoints_only -only_cells]
  }

  set direct {}
  foreach inst [port_cells $bterm] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend direct $inst }
  }
  set distances {}
  foreach cell $reached {
    set inst [$design findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    lassign [centre [$inst getBBox]] cell_x cell_y
    lappend distances [list [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}] [$inst getName] [expr {$inst in $direct}]]
  }
  if {![llength $distances]} {
    error "ports: $name reaches no register"
  }
  set distances [lsort -real -index 0 $distances]
  set judged [lsearch -inline -index 2 [lreverse $distances] 1]
  if {$judged eq ""} { set judged [lindex $distances 0] }
  lassign $judged distance register
  set farthest [lindex $distances end 0]
  if {$distance > $register_reach} { incr failures }
  lappend rows [list $name $distance $farthest $register]
}

# ============================================================================
# Report
# ============================================================================

set file [open $reports/3_place.ports.txt w]
puts $file [format "%-16s %10s %10s  %s" port register farthest "register judged"]
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name distance farthest register
  puts $file [format "%-16s %7.1f um %7.1f um  %s" $name $distance $farthest $register]
}
set summary [format "Ports: %d of %d farther than %.0f um from their register" $failures [llength $rows] $register_reach]
puts $file $summary
close $file
puts $summary

if {$failures} {
  error "ports: $failures ports farther than $register_reach um from their register"
}
