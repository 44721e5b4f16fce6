# ============================================================================
# reset_edge.tcl : generic gates of a whole top for the reset check
# ============================================================================

set top     $env(RESET_EDGE_TOP)
set results $env(RESET_EDGE_RESULTS)

set_thread_count $env(RESET_EDGE_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Only the clock gate and the memories are taken from the libraries: the
# build stops before mapping, and both stay as instances
foreach lib $env(RESET_EDGE_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$env(RESET_EDGE_RTL)
link_design

# The clock gates stay as instantiated, also where the enable is constant.
# This also writes the repeated partitions flat, not as modules.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $env(RESET_EDGE_CLOCK_GATE)"]

# ============================================================================
# Gates
# ============================================================================

file delete -force $results/reset_edge.gates.v $results/reset_edge.json
synthesize -stop_after opt -dump opt=$results/reset_edge.gates.v

write_json -netlist $results/reset_edge.gates.v -top $top -generic $results/reset_edge.json
