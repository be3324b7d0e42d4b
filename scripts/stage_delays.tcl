# ============================================================================
# stage_delays.tcl
# Worst register-to-register delay of each top register group
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  return $path
}

set block   [setting BLOCK uora_top]
set netlist [setting NETLIST]
set report  [setting REPORT]
set budget  [setting BUDGET 955]

source [need_file [setting TECH_TCL]]
source [file join [file dirname [info script]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach vt $tech(vts) {
  foreach lib $tech(liberty,SS,$vt) {
    read_liberty [need_file $lib]
  }
}
foreach macro $tech(macros) {
  read_liberty [need_file $tech(macro_lib,$macro)]
}
if {[setting PARTITION_LIB none] ne "none"} {
  read_liberty [need_file [setting PARTITION_LIB]]
}
read_verilog [need_file $netlist]
link_design $block

# A driver without parasitics times as an ideal wire, so the count goes into
# the report.
set spef        [setting SPEF none]
set unannotated 0
if {$spef ne "none"} {
  read_level_spef $spef
  set unannotated [count_unannotated $report.annotation]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Ideal clocks, no uncertainty and no derate, so that each arrival is the
# plain slow-corner delay from the launching clock pin.
create_clock -name clk -period 1176 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
}
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}

# ----------------------------------------------------------------------------
# Top flops
# ----------------------------------------------------------------------------

set clock_pins {}
set data_pins  {}
foreach register [all_registers -clock clk -edge_triggered -cells] {
  if {![regexp {^(DFF|SDF)} [get_property $register ref_name]]} {
    continue
  }
  lappend clock_pins [get_pins [get_full_name $register]/CLK]
  lappend data_pins  [get_pins [get_full_name $register]/D]
}
if {[llength $data_pins] == 0} {
  error "no top flops on clk in $netlist"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A group is a register name without its bit index. The x, y and z
# registers of one CORDIC stage form one group.
proc group_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  regsub {\.[xyz]_(in|out)$} $name {.*_\1} name
  return $name
}

set paths [find_timing_paths -path_delay max -from $clock_pins -to $data_pins \
  -group_path_count [llength $data_pins] -endpoint_path_count 1 -unique_paths_to_endpoint]

set groups [dict create]
foreach path $paths {
  set end_pin   [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set arrival   [get_property [lindex [get_property $path points] end] arrival]
  set group     [group_of $end_pin]
  if {![dict exists $groups $group]} {
    dict set groups $group [list -1e9 0 "" 0]
  }
  lassign [dict get $groups $group] worst count from over
  incr count
  if {$arrival > $budget} {
    incr over
  }
  if {$arrival > $worst} {
    set worst $arrival
    set from  [group_of $start_pin]
  }
  dict set groups $group [list $worst $count $from $over]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set order {}
dict for {group entry} $groups {
  lappend order [list $group {*}$entry]
}
set order [lsort -real -decreasing -index 1 $order]

set handle [open $report w]
puts $handle "$block register-to-register delay, SS corner, ideal clocks, no derate"
puts $handle "netlist $netlist"
puts $handle "spef    $spef, $unannotated drivers without parasitics"
puts $handle "budget  $budget ps, clock to output included"
puts $handle ""
puts $handle [format "%-48s %9s %6s %6s  %s" "end group" "worst ps" ends over "start of worst path"]
set above 0
foreach entry $order {
  lassign $entry group worst count from over
  puts $handle [format "%-48s %9.1f %6d %6d  %s" $group $worst $count $over $from]
  if {$worst > $budget} {
    incr above
  }
}
close $handle
puts "stage delays: [llength $paths] ends in [llength $order] groups, $above groups over $budget ps, see $report"
