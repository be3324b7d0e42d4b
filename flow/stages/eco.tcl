# ============================================================================
# eco.tcl
# Timing ECO on the routed database, timed by its own extraction
# ============================================================================

# Two sessions, chosen by ECO_PHASE:
#   extract  reads 5_2_route.odb and writes its SPEF, 5_2_route.spef
#   repair   reads 5_2_route.odb and that SPEF, buffers the clock pins whose
#            slew is over the limit and the hold endpoints under the margin,
#            routes the changed nets again and writes 5_3_eco.odb
# Extraction drops the router's patches from the wires, so the database that
# is written never comes from a session that extracted.

source flow/lib/physical.tcl
open_block 5_2_route.odb
source flow/$block/setup.tcl
source flow/$block/eco.tcl

set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]

set phase [env_or ECO_PHASE ""]
set spef  $build/5_2_route.spef

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $spef
  # The session's extraction does not annotate the timer's corners.
  foreach corner $tech(corners) {
    read_spef -corner $corner $spef
  }
  report_stage 5_2_route_extracted
  exit 0
}
if {$phase ne "repair"} {
  error "ECO_PHASE must be extract or repair, not '$phase'"
}

# ASAP7 has one extraction rule set, which serves every corner.
foreach corner $tech(corners) {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Pin map before the changes
# ----------------------------------------------------------------------------

# Net name -> sorted list of its instance pins with their places and
# masters, so that the nets whose pins changed, moved or were resized in
# place can be found after the edits.
proc net_pin_map {} {
  set map [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]:[[$inst getMaster] getName]"
    }
    dict set map [$net getName] [lsort $pins]
  }
  return $map
}

set before [net_pin_map]
set insts_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A flop's clock pin whose slow-corner slew is over eco_clock_slew (ps)
# gets a clock buffer of its own beside its driver. The limit is held at
# the typical corner, where the same pin is faster, so the slow-corner
# figure is the stricter one.
set slow_corner [lindex $tech(corners) 0]
set clock_buffer_cell [lindex $clock_buffer 0]
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $eco_clock_slew} {
    lappend slow_pins [list $iterm [get_full_name $pin] $slew]
  }
}
set index 0
foreach entry $slow_pins {
  lassign $entry iterm name slew
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name: clock net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found x y
  incr index
  insert_buffer -buffer_cell $clock_buffer_cell -net [$net getName] -load_pins [list [get_pins $name]] \
    -location [list [um $x] [um $y]] -buffer_name clkbuf_eco_$index -net_name clknet_eco_$index
  puts "ECO: $name slew [format %.1f $slew] ps, buffered by clkbuf_eco_$index"
}
puts "ECO: [llength $slow_pins] clock pins over [format %.1f $eco_clock_slew] ps at $slow_corner"

# ----------------------------------------------------------------------------
# Data slew
# ----------------------------------------------------------------------------

# A block that sets eco_slew_target (ps) buffers, on its own extraction,
# every input whose slow-corner slew is over it. Repair at global route
# reads estimates, under which long channel wires on the lowest layers pass
# that extraction puts over the limit, and the tool's repair here sees no
# wire on a net that it makes, so it chose delay cells as repeaters (816 ps
# out of one in the first trial). So each such net gets one repeater of
# eco_repeater, for the loads over the target, halfway between its driver
# and their centre, a clock buffer on a clock net; the legalizer moves one
# that lands on a hardened block into the nearest row, which lies on the
# wire's channel. In r21 a clock buffer input at the end of a 225 um clock
# wire was the last pin over the limit.

# kind is data or clock: the inputs off the clock network, or the clock
# network's inputs other than flops' clock pins, which the section above
# holds to their own limit.
proc slow_input_pins {target kind} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set on_clock [expr {[llength [get_property $pin clocks]] > 0}]
    if {$kind eq "data" ? $on_clock : (!$on_clock || [get_property $pin is_register_clock])} {
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend found [list $iterm $pin $slew]
  }
  return $found
}

# One repeater of the given cell on each net, for its loads in the list,
# halfway between the net's driver and their centre. Returns the nets.
proc buffer_slow_loads {slow cell prefix} {
  set by_net [dict create]
  foreach entry $slow {
    lassign $entry iterm pin slew
    dict lappend by_net [[$iterm getNet] getName] $entry
  }
  set index 0
  dict for {net_name entries} $by_net {
    set net [[ord::get_db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found dx dy
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set lx 0
    set ly 0
    set loads {}
    set worst 0.0
    foreach entry $entries {
      lassign $entry iterm pin slew
      lassign [$iterm getAvgXY] found x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
      lappend loads $pin
      set worst [expr {max($worst, $slew)}]
    }
    set count [llength $entries]
    set x [expr {($dx + $lx / $count) / 2}]
    set y [expr {($dy + $ly / $count) / 2}]
    incr index
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name ${prefix}buf_eco_$index -net_name ${prefix}net_eco_$index
    puts "ECO: $net_name, $count loads up to [format %.1f $worst] ps, ${prefix}buf_eco_$index at\
      [format %.1f [um $x]] [format %.1f [um $y]]"
  }
  return [dict keys $by_net]
}

set slew_nets 0
if {[info exists eco_slew_target] && $eco_slew_target ne ""} {
  set slow_data [slow_input_pins $eco_slew_target data]
  set slow_clock [slow_input_pins $eco_slew_target clock]
  set slew_nets [llength [buffer_slow_loads $slow_data $eco_repeater slew]]
  incr slew_nets [llength [buffer_slow_loads $slow_clock $clock_buffer_cell slewclk]]
  puts "ECO: [llength $slow_data] data and [llength $slow_clock] clock network inputs over\
    [format %.1f $eco_slew_target] ps at $slow_corner, on $slew_nets nets"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The hold buffers' new nets carry no parasitics in this session (the
# repair falls back to wire-load models, EST-0027), so a weak delay cell
# reads cheap here and can cost far more setup once it is placed and
# routed. A block may bar such cells from the repair (eco_hold_dont_use)
# and keep a setup margin on every pin that gets a buffer
# (eco_setup_margin, ps).
if {[info exists eco_hold_dont_use]} {
  set_dont_use [get_lib_cells $eco_hold_dont_use]
}
set setup_options {}
if {[info exists eco_setup_margin]} {
  set setup_options [list -setup_margin $eco_setup_margin]
}
set hold_before [sta::worst_slack -min]
repair_timing -hold -hold_margin $eco_hold_margin {*}$setup_options -verbose
puts "ECO: worst hold [format %.1f $hold_before] ps before, [format %.1f [sta::worst_slack -min]] ps after"

# ----------------------------------------------------------------------------
# Placement of the new cells only
# ----------------------------------------------------------------------------

# A cell that repair resized may move as well, since it may now overlap.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set after [net_pin_map]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set new_cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $insts_before]}]
puts "ECO: $new_cells new cells, [llength $changed] nets routed again"

global_route -end_incremental -congestion_report_file $build/reports/5_3_eco.congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# change, when an old wire of that net blocks the pin's access after a new
# cell moved in beside it (r23). The error names the pin only in the
# session's log, so it is read there, the net's wire is removed and the
# route is run again. r25's ECO stopped so three times, on scan-enable pins
# of flops; routing the nets of every cell that abuts a new cell again
# beforehand still left two of those stops, so that was dropped, and the
# route may start eight times.
proc find_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc route_eco {options} {
  set log [file readlink /proc/[pid]/fd/1]
  set blocked {}
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    if {![catch {detailed_route {*}$options} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set handle [open $log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pin [lindex $found end]
    if {$pin eq "" || $pin in $blocked} {
      error "DRT-1231 with no new pin named in $log"
    }
    lappend blocked $pin
    set net [[find_iterm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: $pin had no access point, net [$net getName] routed again"
  }
  error "detailed route stopped $attempt times on pins without access"
}

set route_options [list -output_drc $build/reports/5_3_eco.drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 4 -or_seed 1 -verbose 1]
route_eco $route_options

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas -ratio_margin $antenna_margin
  route_eco $route_options
}
check_antennas -report_file $build/reports/5_3_eco.antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The new nets have no parasitics here, so the stage's figures are the
# final stage's, after extraction.
global_connect
write_db $build/5_3_eco.odb
puts "5_3_eco: [llength $slow_pins] clock pins buffered, $slew_nets nets buffered for slew, $new_cells new cells, [llength $changed] nets routed\
  again, worst hold [format %.1f $hold_before] ps before, [format %.1f [sta::worst_slack -min]] ps on the old\
  parasitics after"
