# ============================================================================
# grt.tcl
# Global routing with repair on routed estimates
# ============================================================================

source flow/lib/physical.tcl
open_block 4_cts.odb
source flow/$block/setup.tcl

set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $tech(route_bottom)-$tech(route_top,$block) $route_adjustment
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/5_1_grt.congestion.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc reroute_changes {} {
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::build/reports/5_1_grt.incremental.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_design {*}[wire_length_option]
reroute_changes

repair_timing -setup -setup_margin $margin_grt -repair_tns 100 -verbose
# Hold buffers must not spend the setup margin bought just above
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin_grt -verbose
reroute_changes

# One diode pass here keeps the detailed router's antenna repair short.
repair_antennas -iterations 3 -ratio_margin $antenna_margin
reroute_changes

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
write_db $build/5_1_grt.odb
report_stage 5_1_grt
