# ============================================================================
# parasitics.tcl
# SPEF reading and annotation check for sta
# ============================================================================

# Reads a SPEF with its own hierarchy divider. Signoff writes | where a flat
# name holds a slash.
proc read_level_spef {path args} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
  set handle [open $path]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $path
  sta::set_path_divider /
}

# Counts the drivers without parasitics whose net reaches another pin, and
# the drivers whose parasitics miss some of their loads, and writes them to
# the report. Extraction skips a net that only a dangling macro output
# drives, so such drivers are listed but not counted. Only the first few
# hundred drivers are looked into, because the lookup is slow and a longer
# list fails anyway.
proc count_unannotated {report {looked_into 500}} {
  report_parasitic_annotation -report_unannotated > $report.raw
  set handle [open $report.raw]
  set lines [split [read $handle] \n]
  close $handle
  file delete $report.raw

  set count 0
  set section none
  set handle [open $report w]
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match "  *" $line]} {
      puts $handle "             load $name"
      continue
    }
    if {$section eq "partial"} {
      incr count
      puts $handle "partial      $name"
      continue
    }

    if {$looked_into == 0} {
      incr count
      puts $handle "unannotated  $name"
      continue
    }
    incr looked_into -1
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    }
    set others 0
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} {
          incr others
        }
      }
    }
    if {$others > 0} {
      incr count
      puts $handle "unannotated  $name"
    } else {
      puts $handle "dangling     $name"
    }
  }
  close $handle
  return $count
}
