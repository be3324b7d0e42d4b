# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair on it
# ============================================================================

source flow/lib/physical.tcl
open_block 3_place.odb
source flow/$block/setup.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters
source flow/$block/clock.tcl

set_placement_padding -global -left 0 -right 0
legalize

# Port delays count from the built tree's mean arrival, so the constraints
# are read again once the tree exists.
set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_latency > $build/reports/4_cts.latency.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $margin_cts -repair_tns 100 -verbose
# Hold buffers must not spend the setup margin bought just above. A block
# may keep cells out of the repair (hold_dont_use).
if {[info exists hold_dont_use]} {
  set_dont_use [get_lib_cells $hold_dont_use]
}
if {$cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $margin_cts -verbose
}

legalize
if {![info exists cts_mirroring] || $cts_mirroring} {
  optimize_mirroring
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
write_db $build/4_cts.odb
report_stage 4_cts
save_layout_image $build/reports/4_cts.png
