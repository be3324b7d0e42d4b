# ============================================================================
# report.tcl
# Slow-corner timing, flops and Vt mix of a netlist
# ============================================================================

source $::env(TECH_TCL)
set block $::env(BLOCK)
set out   $::env(OUT)

foreach vt $tech(vts) {
  foreach lib $tech(liberty,SS,$vt) {
    read_liberty $lib
  }
}
foreach macro $tech(macros) {
  read_liberty $tech(macro_lib,$macro)
}
read_verilog $out/synth.v
link_design $block

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Ideal clocks and no wires, so the slack is an early estimate only.
create_clock -name clk -period 1176 [get_ports clk]
set clocks clk
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
  lappend clocks ring_clk
}
set_clock_uncertainty -setup 35 [all_clocks]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $out/endpoints.rpt

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

set cells    [get_cells -hierarchical *]
set total    0
set area     0.0
set macros   0
set vt_count [dict create L 0 R 0 SL 0]
set kinds    [dict create]
foreach cell $cells {
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet */$master]
  if {[lsearch -exact $tech(macros) $master] >= 0} {
    incr macros
    continue
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> kind tag]} {
    continue
  }
  incr total
  dict incr vt_count $tag
  dict incr kinds $kind
  set area [expr {$area + [get_property [lindex $lib_cell 0] area]}]
}

# Macros are registers to the timer, so flops are told apart by cell name.
proc count_flops {registers} {
  set count 0
  foreach register $registers {
    if {[regexp {^(DFF|SDF)} [get_property $register ref_name]]} {
      incr count
    }
  }
  return $count
}

set logic 0
dict for {kind count} $kinds {
  if {![regexp {^(BUF|TIE)} $kind]} {
    incr logic $count
  }
}

set flops [dict create]
foreach clock $clocks {
  dict set flops $clock [count_flops [all_registers -clock $clock -edge_triggered -cells]]
}
set all_flops [count_flops [all_registers -edge_triggered -cells]]
set gates     [dict get [dict merge {ICGx1 0} $kinds] ICGx1]

set handle [open $out/summary.txt w]
puts $handle "$block synthesis, SS corner, ideal clocks"
puts $handle [format "  %-22s %d" "standard cells" $total]
puts $handle [format "  %-22s %d" "without buffers, ties" $logic]
puts $handle [format "  %-22s %.1f um2" "cell area" $area]
puts $handle [format "  %-22s %d" "macros" $macros]
puts $handle [format "  %-22s %d" "flops" $all_flops]
dict for {clock count} $flops {
  puts $handle [format "  %-22s %d" "flops on $clock" $count]
}
puts $handle [format "  %-22s %d" "clock gates" $gates]
dict for {tag count} $vt_count {
  set name [dict get {L LVT R RVT SL SLVT} $tag]
  puts $handle [format "  %-22s %d (%.1f%%)" "$name cells" $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $handle [format "  %-22s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "  %-22s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

set handle [open $out/kinds.rpt w]
foreach kind [lsort [dict keys $kinds]] {
  puts $handle [format "%-20s %d" $kind [dict get $kinds $kind]]
}
close $handle

# ----------------------------------------------------------------------------
# Slack by unit
# ----------------------------------------------------------------------------

# A unit is the first level of the instance path, and registers of the level
# itself go under its own name.
set units [dict create]
foreach register [all_registers -edge_triggered -cells] {
  set pin [get_pins -quiet [get_full_name $register]/D]
  if {[llength $pin] == 0} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  set name [get_full_name $register]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $block}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0]
  }
  lassign [dict get $units $unit] worst failing count
  dict set units $unit [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] [expr {$count + 1}]]
}

set handle [open $out/units.rpt w]
puts $handle [format "%-16s %10s %8s %8s" unit "worst ps" failing flops]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst failing count
  puts $handle [format "%-16s %10.1f %8d %8d" $unit $worst $failing $count]
}
close $handle
