# ============================================================================
# place.tcl
# Timing-driven placement at the slow corner
# ============================================================================

source flow/lib/physical.tcl
open_block 2_floorplan.odb
source flow/$block/setup.tcl

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

foreach tie [list $tech(tie_high) $tech(tie_low)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

buffer_ports -buffer_cell $tech(hold_buffer)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own buffering is not kept. On the partition it added 15,000
# buffers and 9% of area, and the repair below buffers only where timing
# needs it.
set modes {}
if {$place_timing_driven} {
  lappend modes -timing_driven -keep_resize_below_overflow 0
}
if {$place_routability} {
  lappend modes -routability_driven
}
if {$place_from_centre} {
  lappend modes -skip_initial_place
}
global_placement {*}$modes -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set netlist_dir [file dirname [env_or NETLIST $build/synth/synth.v]]
run_scan_script flow/scan/stitch.tcl scan_synchronizers $netlist_dir/synchronizers.txt \
  scan_edge $scan_port_edge scan_band $scan_band

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The functional constraints hold the scan controls at 0, and repair
# leaves a constant net as it is, which left scan_en driving every flop
# with a 47 ns slew. Their trees are built with the case analysis lifted.
set scan_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
repair_design {*}[wire_length_option]
set_case_analysis 0 $scan_controls

set_placement_padding -global -left 0 -right 0
legalize
estimate_parasitics -placement

# A repair pass can stop with violations left (RSZ-0062) that a further
# pass on the same database still fixes, so passes repeat while the worst
# slack improves. CI, which checks the flow through global placement, sets
# PLACE_REPAIR to 0 and skips them.
if {![env_or PLACE_REPAIR 1]} {
  set repair_passes 0
  puts "3_place: timing repair skipped (PLACE_REPAIR=0)"
}
set previous -inf
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
  repair_timing -setup -setup_margin $margin_place -repair_tns 100 -verbose
  legalize
  estimate_parasitics -placement
  set worst [sta::worst_slack -max]
  puts "3_place: repair pass $pass, worst slack $worst ps"
  if {$worst >= $margin_place || $worst < $previous + 1.0} {
    break
  }
  set previous $worst
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
write_db $build/3_place.odb
report_stage 3_place

if {$write_abstract} {
  write_abstract_lef -bloat_occupied_layers $build/3_place.lef
}

# Global routing only to read the congestion, after the database is
# written. Its usage table goes to the log.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $build/reports/3_place.congestion.rpt
