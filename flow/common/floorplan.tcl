# ============================================================================
# floorplan.tcl : outline, tracks, macros and pins
# ============================================================================

source flow/common/setup.tcl
open_stage synth

# ============================================================================
# Outline
# ============================================================================

source flow/$block/outline.tcl
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# ============================================================================
# Tracks
# ============================================================================

# The kit's default tracks miss the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# ============================================================================
# Macros and pins
# ============================================================================

source flow/$block/floorplan.tcl

report_design_area
save_stage 2_1_floorplan
write_def $results/2_floorplan.def
