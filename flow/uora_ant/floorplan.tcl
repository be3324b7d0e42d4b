# ============================================================================
# floorplan.tcl
# Antenna partition SRAM columns and pin edge
# ============================================================================

set core [[ord::get_db_block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Every fakeram has its pins on its west edge in R0. HE-LTF 1 (SRAMs 0 and
# 1) stands mirrored on the west side edge and HE-LTF 2 (SRAMs 2 and 3) on
# the east side edge, so both columns face the pass datapath between them.
set ltf_srams [instances_of fakeram_256x64]
set history   [instances_of fakeram7_128x64]
if {[llength $ltf_srams] != 4 || [llength $history] != 1} {
  error "expected four fakeram_256x64 and one fakeram7_128x64,\
    found [llength $ltf_srams] and [llength $history]"
}

set ltf_width  [um [[[lindex $ltf_srams 0] getMaster] getWidth]]
set ltf_height [um [[[lindex $ltf_srams 0] getMaster] getHeight]]
set west_x [snap_up $core_x0 $macro_step_x]
set east_x [snap_down [expr {$core_x1 - $ltf_width}] $macro_step_x]
set base_y [snap_up $core_y0 $macro_step_y]

set ltf_step [snap_up $ltf_height $macro_step_y]

foreach sram $ltf_srams index {0 1 2 3} {
  set y [expr {$base_y + ($index % 2) * $ltf_step}]
  if {$index < 2} {
    place_macro -macro_name [$sram getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$sram getName] -location [list $east_x $y] -orientation R0
  }
  puts "SRAM $index: [$sram getName]"
}

# The sample history sits on the west edge below the pin row, beside the
# STF logic, with its pins facing east.
set history [lindex $history 0]
set history_height [um [[$history getMaster] getHeight]]
set history_y [snap_down [expr {$core_y1 - $history_clearance - $history_height}] $macro_step_y]
place_macro -macro_name [$history getName] -location [list $west_x $history_y] -orientation MY

foreach sram [concat $ltf_srams $history] {
  $sram setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set placed 0
foreach group $pin_groups {
  lassign $group patterns start end
  incr placed [place_pin_row $patterns north $pin_layer $start $end]
}

set signal_ports [llength [block_terms *]]
if {$placed != $signal_ports} {
  error "placed $placed of $signal_ports signal ports"
}
