# ============================================================================
# ties.tcl : tie cells shared by neighbouring macro pins
# ============================================================================

# Repair gives every constant pin its own tie cell. The memories' test and
# delay pins are constant and stand side by side on the macro edge, so the
# ties of up to max_loads pins of one macro and one polarity, within max_span
# um of the first, are merged into the tie in their middle.
proc share_macro_ties {max_loads max_span} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {tie(lo|hi)$} $master]} { continue }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} { continue }
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} { continue }
    lassign [$load getAvgXY] found x y
    if {!$found} { continue }
    dict lappend groups "$master [$macro getName]" [list $x $y $inst $net $load]
  }

  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  set kept 0
  dict for {key members} $groups {
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set group {}
    foreach member [concat $members [list {}]] {
      set full [expr {[llength $group] == $max_loads}]
      set far [expr {[llength $member] && [llength $group]
                     && (abs([lindex $member 0] - [lindex $group 0 0]) + abs([lindex $member 1] - [lindex $group 0 1])) > $max_span * $dbu}]
      if {[llength $group] && ($full || $far || ![llength $member])} {
        set keeper [lindex $group [expr {[llength $group] / 2}]]
        set keep_net [lindex $keeper 3]
        foreach other $group {
          if {$other eq $keeper} { continue }
          lassign $other x y inst net load
          $load disconnect
          $load connect $keep_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
        }
        # Held whole, since repair would give each pin its own tie again
        $keep_net setDoNotTouch 1
        incr kept
        set group {}
      }
      if {[llength $member]} { lappend group $member }
    }
  }
  puts "Ties: $kept tie cells hold the constant pins of macros, $removed removed"
}
