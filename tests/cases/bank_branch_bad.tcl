# ============================================================================
# bank_branch_bad.tcl : one bank0 register moved onto a foreign clock leaf
# ============================================================================

set design [ord::get_db_block]
set bank   "NULL"
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [string match $bank0_pattern [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq "NULL"} {
  error "bank_branch_bad: no instance of $bank_master matches $bank0_pattern"
}

# The register on A_DOUT[0], and every register that a bank feeds
set moved "NULL"
set fed   {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  foreach output [$inst getITerms] {
    if {![string match A_DOUT* [[$output getMTerm] getName]]} continue
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      lappend fed [$load getInst]
      if {$inst eq $bank && [[$output getMTerm] getName] eq "A_DOUT\[0\]"} { set moved [$load getInst] }
    }
  }
}
if {$moved eq "NULL"} {
  error "bank_branch_bad: no register on A_DOUT\[0\] of [$bank getName]"
}

# The nearest register that no bank feeds lends its clock net
lassign [$moved getLocation] x y
set nearest  "NULL"
set distance 1e12
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || $inst in $fed} continue
  lassign [$inst getLocation] other_x other_y
  set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
  if {$span < $distance} {
    set nearest  $inst
    set distance $span
  }
}

# The branch's nets are marked dont_touch, which would refuse the move
set clock [$moved findITerm CLK]
set leaf  [[$nearest findITerm CLK] getNet]
[$clock getNet] setDoNotTouch 0
$clock disconnect
$clock connect $leaf
puts "Case: [$moved getName] clocked from [$leaf getName], the clock net of [$nearest getName]"
