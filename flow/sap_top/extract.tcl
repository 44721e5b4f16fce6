# ============================================================================
# extract.tcl : parasitics of a level's final database
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_db $::env(EXTRACT_SOURCE)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT).raw

# The writer leaves the brackets unescaped in a name such as scan_in[0]_scan,
# where they are no bus index, and the timer then finds no such net. They are
# escaped here.
set input  [open $::env(EXTRACT_OUTPUT).raw]
set output [open $::env(EXTRACT_OUTPUT) w]
set fixed  0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*[0-9]+ )(\S*[^\\]\[[0-9]+\]\S+)$} $line -> index name]} {
    set line $index[regsub -all {([^\\])([][])} $name {\1\\\2}]
    incr fixed
  }
  puts $output $line
}
close $input
close $output
file delete $::env(EXTRACT_OUTPUT).raw
puts "Extract: $fixed names escaped"
