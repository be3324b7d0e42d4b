# ============================================================================
# mode_sdc.tcl
# One mode's constraints with resolved port budgets
# ============================================================================

# The project's constraints place port budgets at the layout's mean clock
# arrival through the sign-off command's SDC helper. The written copy holds
# the resolved reference pins, so it reads without that helper.
source flow/lib/physical.tcl
set mode [env_or VIEW_MODE func]
set ::env(SDC) constraints/[env_or BLOCK ""].$mode.sdc
set ::clock_tree_built 1
open_block 6_final.odb
set_propagated_clock [all_clocks]

foreach corner $tech(corners) {
  read_spef -corner $corner $build/6_final.spef
}

file mkdir $build/views
write_sdc -no_timestamp $build/views/$block.$mode.sdc
puts "views: $block $mode constraints from 6_final"
