# ============================================================================
# clock.tcl : sector partition clock tree settings and bank branches
# ============================================================================

set clock_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer  sg13g2_buf_16
set clock_leaf_buffer  sg13g2_buf_2

# The kit's fanout limit of 8 holds on clock nets too. Leaves of buf_4
# within 60 um held 5.3 sinks on average; buf_2 leaves spanning up to 100 um
# keep the slew limit and take a third less tree area.
set clock_cluster_size 8
set clock_cluster_span 100
set clock_max_skew     0.15

# ============================================================================
# Series bank branches
# ============================================================================

# Each bank's A_CLK and the registers fed straight from its A_DOUT pins form
# one branch, whose root stands in the channel beside the bank's clock pin.
# The tree builder puts a macro clock pin alone on a leaf, which then runs
# 40 to 120 ps ahead of the registers, so the branch gets a skew limit of
# its own.
set clock_branch_skew   0.02
set clock_branch_offset 8.0

# The branches keep leaves of buf_4 within 60 um. With the main tree's buf_2
# leaves spanning 100 um, the bank's registers arrived 33 to 80 ps after its
# A_CLK at the slow corner, over the branch's 40 ps.
set clock_branch_leaf_buffer  sg13g2_buf_4
set clock_branch_cluster_span 60

set clock_branches {}
foreach {name pattern} [list bank0 $bank0_pattern bank1 $bank1_pattern] {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [string match $pattern [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 1} {
    error "clock: [llength $banks] instances of $bank_master match $pattern, one expected"
  }
  set bank [lindex $banks 0]

  set clock_pin [$bank findITerm A_CLK]
  set sinks     [list "[$bank getName]/A_CLK"]
  set outputs   0
  foreach output [$bank getITerms] {
    if {![string match A_DOUT* [[$output getMTerm] getName]]} continue
    incr outputs
    foreach load [[$output getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        lappend sinks "[$register getName]/CLK"
      }
    }
  }
  if {[llength $sinks] != $outputs + 1} {
    error "clock: [$bank getName] drives [expr {[llength $sinks] - 1}] registers from $outputs data outputs"
  }

  # Into the channel, on the side of the bank's pins
  lassign [$clock_pin getAvgXY] found x y
  set side [expr {$y > [[$bank getBBox] yCenter] ? 1 : -1}]
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $side * $clock_branch_offset}]]

  lappend clock_branches $name $sinks $location
  puts "Branch $name: [llength $sinks] sinks of [$bank getName], root at $location"
}
