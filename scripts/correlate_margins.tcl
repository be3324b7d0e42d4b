# ============================================================================
# correlate_margins.tcl
# Stage setup margins against extracted timing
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

proc read_text {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

set block     [setting BLOCK]
set corner    [setting CORNER SS]
set count     [setting COUNT 1000]
set out_dir   [setting OUT_DIR]
set stages    [setting STAGES "3_place margin_place 4_cts margin_cts 5_1_grt margin_grt"]
set reports   [setting REPORTS]
set block_libs [setting BLOCK_LIBS none]
file mkdir $out_dir

source [need_file [setting TECH_TCL]]
source [file join [file dirname [info script]] parasitics.tcl]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The block's settings are read as text, because they need a database.
set setup_text [read_text [setting SETUP]]
set margins [dict create]
foreach {stage name} $stages {
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $setup_text -> value] || ![string is double -strict $value]} {
    error "[setting SETUP] sets no number for $name"
  }
  dict set margins $stage $value
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Endpoints of each stage, as {endpoint slack}, worst first
set stage_slack [dict create]
foreach {stage name} $stages {
  set rows {}
  foreach line [split [read_text $reports/$stage.endpoints.rpt] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(\S+)} $line -> slack endpoint]} {
      lappend rows [list $endpoint $slack]
    }
  }
  set rows [lsort -real -index 1 $rows]
  if {[llength $rows] < $count} {
    error "$reports/$stage.endpoints.rpt lists [llength $rows] endpoints, $count are needed"
  }
  dict set stage_slack $stage $rows
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach vt $tech(vts) {
  foreach library $tech(liberty,$corner,$vt) {
    read_liberty [need_file $library]
  }
}
foreach macro $tech(macros) {
  read_liberty [need_file $tech(macro_lib,$macro)]
}

# Hardened partitions by the same Liberty views that their parent's stages
# read. As black boxes their bus pins would link in reverse bit order, and
# paths through them would go unconstrained.
foreach library $block_libs {
  if {$library ne "none"} {
    read_liberty [need_file $library]
  }
}

read_verilog [need_file [setting NETLIST]]
link_design -no_black_boxes $block

foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}

read_level_spef [setting SPEF]

set ::clock_tree_built 1
read_sdc [need_file [setting SDC]]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

set unannotated [count_unannotated $out_dir/annotation.rpt]

proc extracted_slack {endpoint} {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    return missing
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return unconstrained
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures {}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics, see $out_dir/annotation.rpt"
}

# A stage report lists every constrained endpoint. One from an older run
# may stop at the 1,000 worst of each path group, and an endpoint that it
# leaves out had at least the slack of the list's 1,000th row, so its loss
# is at least that slack minus the extracted one. Where that bound is
# within the margin the end is undecided, and counts as unknown.
set extracted_worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack] {
  lappend extracted_worst [list [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
set extracted_worst [lrange [lsort -real -index 1 $extracted_worst] 0 [expr {$count - 1}]]

set handle [open $out_dir/margins.rpt w]
puts $handle [format "%-8s %10s %10s %10s  %s" stage stage_ps extract_ps loss_ps endpoint]
puts [format "%-8s %9s %9s %9s %9s %9s %8s" stage margin_ps worst_ps median_ps endpoints over unknown]

foreach {stage name} $stages {
  set margin [dict get $margins $stage]
  set every  [dict get $stage_slack $stage]
  set bound  [lindex $every [expr {$count - 1}] 1]
  set slack_of [dict create]
  foreach row $every {
    dict set slack_of {*}$row
  }
  set rows [lrange $every 0 [expr {$count - 1}]]
  foreach row $extracted_worst {
    set endpoint [lindex $row 0]
    if {[dict exists $slack_of $endpoint] && [lsearch -exact -index 0 $rows $endpoint] < 0} {
      lappend rows [list $endpoint [dict get $slack_of $endpoint]]
    }
  }
  set listed [dict create]
  set losses {}
  set over 0
  set unknown 0

  foreach row $rows {
    lassign $row endpoint slack
    dict set listed $endpoint 1
    set extracted [extracted_slack $endpoint]
    if {![string is double -strict $extracted]} {
      incr unknown
      puts $handle [format "%-8s %10.1f %10s %10s  %s" $stage $slack $extracted - $endpoint]
      continue
    }
    set loss [expr {$slack - $extracted}]
    lappend losses $loss
    if {$loss > $margin} {
      incr over
    }
    puts $handle [format "%-8s %10.1f %10.1f %10.1f  %s" $stage $slack $extracted $loss $endpoint]
  }

  foreach row $extracted_worst {
    lassign $row endpoint extracted
    if {[dict exists $listed $endpoint]} {
      continue
    }
    set loss [expr {$bound - $extracted}]
    if {$loss > $margin} {
      incr over
      lappend losses $loss
      puts $handle [format "%-8s %10s %10.1f %10s  %s" $stage ">[format %.1f $bound]" $extracted \
        ">[format %.1f $loss]" $endpoint]
    } else {
      incr unknown
      puts $handle [format "%-8s %10s %10.1f %10s  %s" $stage "not listed" $extracted - $endpoint]
    }
  }

  set losses [lsort -real $losses]
  set worst  -
  set median -
  if {[llength $losses] > 0} {
    set worst  [format %.1f [lindex $losses end]]
    set median [format %.1f [lindex $losses [expr {[llength $losses] / 2}]]]
  }
  puts [format "%-8s %9.1f %9s %9s %9d %9d %8d" $stage $margin $worst $median [dict size $listed] $over $unknown]

  if {$over > 0} {
    lappend failures "$stage: $over endpoints lose more than the $margin ps margin, worst $worst ps"
  }
  if {$unknown > 0} {
    lappend failures "$stage: $unknown endpoints are unconstrained after extraction or not listed at the stage"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL margins $block: $failure"
}
puts "see $out_dir/margins.rpt"
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS margins $block"
