# ============================================================================
# clock.tcl
# Top clock trees for clk and ring_clk
# ============================================================================

# The partitions' Liberty gives their own insertion delay as clock tree
# paths, which the builder balances against the top's registers.
tech_set_rc {} $clock_wire_layer

# The builder stops with CTS-0118 on its dummy load cell although the kit
# has that cell, so dummy loads are left out.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -dont_use_dummy_load
