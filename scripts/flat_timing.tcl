# ============================================================================
# flat_timing.tcl
# Flat setup and hold across partitions and top
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  return $path
}

set mode      [setting MODE]
set corner    [setting CORNER]
set out_dir   [setting OUT_DIR]
set top       [setting TOP]
set partition [setting PARTITION]
set instances [setting INSTANCES]
file mkdir $out_dir/liberty
set prefix $out_dir/$mode.$corner

source [need_file [setting TECH_TCL]]
source [file join [file dirname [info script]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

suppress_msg 1212

# A clock gate whose ENA or SE is held at 1 passes no rising edge in
# OpenSTA, because the condition on its falling-only arc disables the
# default arc. The condition is removed in a run-time copy, so registers
# behind gates held open in shift mode stay timed.
set libraries {}
foreach vt $tech(vts) {
  lappend libraries {*}$tech(liberty,$corner,$vt)
}
foreach macro $tech(macros) {
  lappend libraries $tech(macro_lib,$macro)
}

foreach library $libraries {
  set handle [open [need_file $library]]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} text]} {
    set library $out_dir/liberty/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog [need_file [setting PARTITION_NETLIST]]
read_verilog [need_file [setting TOP_NETLIST]]
link_design -no_black_boxes $top

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
    error "$instance is no instance of $partition in $top"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One SPEF for the whole hierarchy, joined by scripts/stitch_spef.py, since
# OpenSTA keeps one parasitic network per flat net.
read_level_spef [setting SPEF]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Parasitics are read first, because the port delays count from the mean
# clock arrival that the constraints measure on the built tree.
set ::clock_tree_built 1
read_sdc [need_file [setting SDC]]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top has no macros of its own, so its constraints carry no derate for
# the partitions' SRAMs. Those lines are taken from the partition's own.
set handle [open [need_file [setting PARTITION_SDC]]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
  }
}
close $handle

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

set failures {}

set unannotated [count_unannotated $prefix.annotation.rpt]
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics, see $prefix.annotation.rpt"
}

check_setup -verbose -no_clock > $prefix.setup.rpt
set handle [open $prefix.setup.rpt]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked} [read $handle] -> unclocked
close $handle
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins without a clock, see $prefix.setup.rpt"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.hold.paths.rpt

foreach {check slack tns} [list setup $setup_slack $setup_tns hold $hold_slack $hold_tns] {
  if {$slack > 1e29} {
    lappend failures "no $check path was timed"
    set figure -
  } else {
    set figure [format %.1f $slack]
    if {$slack < 0} {
      lappend failures "$check slack $figure ps, see $prefix.$check.paths.rpt"
    }
  }
  puts [format "flat %-6s %-3s %-6s slack %9s ps  TNS %11.1f ps" $mode $corner $check $figure $tns]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL flat $mode $corner: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS flat $mode $corner"
