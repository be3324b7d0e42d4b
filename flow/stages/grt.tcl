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

# A block whose clock trunk is built by hand balances its branches again on
# the routed estimates, before any repair reads the clock arrivals.
# The legalizer is set up first, since a buffer's insertion places it, and
# the nets of any cell that it moves are routed again.
if {[file exists flow/$block/balance.tcl]} {
  reroute_changes
  source flow/$block/balance.tcl
  balance_subtrees 5_1_grt reroute_changes
  balance_branches 5_1_grt reroute_changes
}

# Extraction reads slews above these estimates, so the repair keeps the
# block's slew and capacitance margin (%) in hand.
repair_design {*}[wire_length_option] -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
reroute_changes

repair_timing -setup -setup_margin $margin_grt -repair_tns 100 -verbose
# Hold buffers must not spend the setup margin bought just above. A block
# may keep cells out of the repair (hold_dont_use).
if {[info exists hold_dont_use]} {
  set_dont_use [get_lib_cells $hold_dont_use]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin_grt -verbose
reroute_changes

# The hold buffers slow down once legalized and routed, and cells that they
# displace move, so setup is repaired once more on the new estimates. In the
# first run with hold repaired here, that step took the stage from -23.4 to
# -190.4 ps.
repair_timing -setup -setup_margin $margin_grt -repair_tns 100 -verbose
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
