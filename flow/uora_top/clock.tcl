# ============================================================================
# clock.tcl
# Top clock trees for clk and ring_clk
# ============================================================================

# The partitions are read as abstracts without timing, so their clock pins
# are taken as plain sinks of the spine tree.
tech_set_rc {} $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
