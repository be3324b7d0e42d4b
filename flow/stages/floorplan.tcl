# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ============================================================================

source flow/lib/physical.tcl
open_block [env_or NETLIST build/$::env(BLOCK)/synth/synth.v]
source flow/$block/setup.tcl

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tech(tracks)
tech_restrict $block

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap rebuilds every flop, so it comes before anything that refers to
# flop instances, such as placement regions.
run_scan_script flow/scan/swap.tcl

# ----------------------------------------------------------------------------
# Macros, pins and keep-outs
# ----------------------------------------------------------------------------

source flow/$block/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tech(tap_distance) \
  -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/$block/pdn.tcl
pdngen
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $build/2_floorplan.odb
report_stage 2_floorplan
save_layout_image $build/reports/2_floorplan.png
