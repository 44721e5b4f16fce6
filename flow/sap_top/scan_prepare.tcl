# ============================================================================
# scan_prepare.tcl : the top's steps ahead of its scan chains
# ============================================================================
# Sourced by the common stitch script, as the settings' stitch_prepare.

# Port registers move into their fences first, so that the chains follow
# them there
source flow/sap_top/fences.tcl

# Scan enable and test mode are held by case analysis, so no port buffer was
# put on them with the others. They get one each now that every flop's scan
# enable hangs on the port, and placement builds the tree behind it.
foreach name [list $scan_enable $test_mode] {
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port -net_name ${name}_buffered
}
