# ============================================================================
# checks.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

set failures {}

# ============================================================================
# Constraints
# ============================================================================

# Every endpoint timed, every register clocked
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  lappend failures "untimed endpoints, unclocked registers or loops"
}

# ============================================================================
# Macros
# ============================================================================

set design [ord::get_db_block]
set die    [$design getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$design getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply of its kind"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "Check: $failure" }
  error "checks: [llength $failures] failures"
}
puts "Check: constraints, macros and supplies are clean"
