# ============================================================================
# count_endpoints.tcl
# Timed endpoints of a database by kind
# ============================================================================

source flow/lib/physical.tcl

set database [env_or DATABASE 3_place.odb]
open_block $database
estimate_parasitics -placement

# Kind of an endpoint pin: a scan or other output port, a scan flop's SI or
# another register pin, or a pin of a macro or hardened block.
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    if {[string match scan_out* [get_full_name $pin]]} {
      return scan_out
    }
    return output
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || $master eq "uora_ant"} {
    return macro
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return si
  }
  return register
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set kinds {register si macro output scan_out}
foreach delay {max min} {
  set seen [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    dict set seen [get_full_name $pin] [endpoint_kind $pin]
  }
  set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
  dict for {name kind} $seen {
    dict incr counts $kind
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "endpoints %-5s total %6d  %s" $check [dict size $seen] \
    [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] "  "]]
}

set report [file join [file dirname $build] compare [file rootname [file tail $database]].setup.rpt]
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} [read $handle] -> unconstrained
close $handle
puts "endpoints unconstrained $unconstrained"
