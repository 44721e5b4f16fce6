# ============================================================================
# clock.tcl : top clock tree settings
# ============================================================================

set clock_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer  sg13g2_buf_16
set clock_leaf_buffer  sg13g2_buf_4

# The tree takes the partitions' clock latency from their timing views and
# balances their clock pins against it, so that the top's registers beside a
# partition see about the arrival of the partition's own registers. The
# kit's fanout limit of 8 holds on clock nets too.
set clock_cluster_size 8
set clock_cluster_span 60
set clock_max_skew     0.15
