# ============================================================================
# route.tcl
# Detailed routing and antenna repair
# ============================================================================

source flow/lib/physical.tcl
open_block 5_1_grt.odb
source flow/$block/setup.tcl

set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

set route_options [list -output_drc $build/reports/5_2_route.drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 4 \
  -or_seed 1 -verbose 1]
detailed_route {*}$route_options

# Diodes, then the router once more on the nets they touch
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas -ratio_margin $antenna_margin
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/5_2_route.antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database, and
# it does not annotate the timer's corners, so the figures come from its
# SPEF read for every corner.
global_connect
write_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/5_2_route.spef
foreach corner $tech(corners) {
  read_spef -corner $corner $build/5_2_route.spef
}
report_stage 5_2_route
