# ============================================================================
# global_place.tcl : first global placement, ahead of the scan chains
# ============================================================================

source flow/common/setup.tcl
open_stage 2_3_pdn

# A buffer at each switching port; the scan ports get theirs with the chains
buffer_ports -inputs -outputs

hold_block_nets

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The placer's own repair can take a port buffer out, and the top's fences
# and port budgets need one at every port, so any that went come back
buffer_ports -inputs -outputs

save_stage 3_1_global
