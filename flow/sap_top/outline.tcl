# ============================================================================
# outline.tcl : top outline from the partition's outline
# ============================================================================

set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
  error "outline: no view of $partition_master is loaded"
}
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}
proc snap_down {value step} {
  expr {$step * floor($value / $step + 1e-9)}
}

# ============================================================================
# Width and height
# ============================================================================

# Four partitions in a row with their channels, and a margin at each end
set channel      [snap_down $channel $site_width]
set south_margin [expr {$south_rows * $row_height}]
set row_width    [expr {2 * $edge_margin + 4 * $partition_width + 3 * $channel}]

# The partitions and the corridor above them stay below the keep-out
set low_height   [expr {$south_margin + $partition_height + $corridor}]
set least_height [expr {$low_height / (1.0 - $keepout_height)}]

# Whole rows and sites on both sides of the 2:1 die
set unit $row_height
while {abs($aspect * $unit / $site_width - round($aspect * $unit / $site_width)) > 1e-6} {
  set unit [expr {$unit + $row_height}]
}
set die_height [snap_up [expr {max($least_height, $row_width / $aspect)}] $unit]
while 1 {
  set die_width  [expr {$aspect * $die_height}]
  set keepout_x  [expr {$die_width - [snap_up [expr {$keepout_width * $die_width}] $site_width]}]
  set keepout_y  [expr {$die_height - [snap_up [expr {$keepout_height * $die_height}] $row_height]}]
  if {$keepout_y >= $low_height} break
  set die_height [expr {$die_height + $unit}]
}

# ============================================================================
# Partition row
# ============================================================================

# Width left over goes to the two end margins
set west_margin  [snap_down [expr {$edge_margin + ($die_width - $row_width) / 2}] $site_width]
set partition_y  $south_margin
set partition_x  {}
for {set index 0} {$index < 4} {incr index} {
  lappend partition_x [expr {$west_margin + $index * ($partition_width + $channel)}]
}
set east_margin  [expr {$die_width - [lindex $partition_x end] - $partition_width}]
set corridor_y   [expr {$partition_y + $partition_height}]
set band_y       [expr {$corridor_y + $corridor}]

if {$channel > $max_channel} {
  error "outline: channels of $channel um, at most $max_channel um allowed"
}

# ============================================================================
# Derivation
# ============================================================================

puts [format "Outline: partition %s %.2f x %.2f um" $partition_master $partition_width $partition_height]
puts [format "Outline: row of partitions %.2f + 4 x %.2f + 3 x %.2f + %.2f = %.2f um" \
  $edge_margin $partition_width $channel $edge_margin $row_width]
puts [format "Outline: below the keep-out %.2f + %.2f + %.2f = %.2f um, over 2/3 of the height gives %.2f um" \
  $south_margin $partition_height $corridor $low_height $least_height]
puts [format "Outline: height max(%.2f, %.2f / %.1f) on whole rows and sites = %.2f um" \
  $least_height $row_width $aspect $die_height]
puts [format "Outline: die %.2f x %.2f um, margins west %.2f and east %.2f um" \
  $die_width $die_height $west_margin $east_margin]
puts [format "Outline: keep-out from (%.2f, %.2f), corridor %.2f to %.2f um" \
  $keepout_x $keepout_y $corridor_y $band_y]
