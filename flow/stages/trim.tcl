# ============================================================================
# trim.tcl
# Threshold-voltage trim on the routed ECO database, timed by its own
# extraction
# ============================================================================

# Two sessions, chosen by TRIM_PHASE:
#   extract  reads 5_3_eco.odb and writes its SPEF, 5_3_eco.spef
#   trim     reads 5_3_eco.odb and that SPEF, swaps cells on the paths
#            under the margins to another threshold voltage of the same
#            footprint and writes 5_4_trim.odb
# The ECO before this stage repairs on an extraction that the nets which it
# routes again do not have, and in r30 one hold end it had read within its
# margin came out at -2.1 ps at sign-off. Here every net is extracted. A
# cell's threshold-voltage variants differ only in their implant layers
# (the kit's LEFs, checked for all 212 cells), so a swap moves no pin and
# needs no routing: the stage adds no cell and no net.

source flow/lib/physical.tcl
open_block 5_3_eco.odb
source flow/$block/setup.tcl
source flow/$block/eco.tcl

set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]

set phase [env_or TRIM_PHASE ""]
set spef  $build/5_3_eco.spef

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $tech(rcx_rules)
  write_spef $spef
  exit 0
}
if {$phase ne "trim"} {
  error "TRIM_PHASE must be extract or trim, not '$phase'"
}

# ASAP7 has one extraction rule set, which serves every corner.
foreach corner $tech(corners) {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Threshold-voltage variants
# ----------------------------------------------------------------------------

# From the fastest to the slowest
set vt_order {SL L R}

# The variant one step slower (step 1) or faster (step -1) than the
# master, or "" where there is none.
proc vt_step {master_name step} {
  global vt_order
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base tag]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $tag] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $vt_order $index]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The standard cells that drive the data part of a path, each with its
# output pin, in path order. Clock network pins and hardened blocks are
# left out.
proc path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend drivers [list $inst $pin]
  }
  return $drivers
}

# Swaps a cell's master and times the design again in full. In the trial
# on r30's database, the incremental update after a flop's swap left the
# design's worst setup slack at -1,089.5 ps, where a fresh session read
# +12.3 ps on the same database.
proc swap_master {inst master} {
  $inst swapMaster $master
  sta::arrivals_invalid
}

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return [expr {$slack * 1.0}]
}

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------

# kind hold: ends whose hold slack is under trim_hold_margin, cells made
# slower where the setup slack through them stays at trim_setup_margin or
# more. kind setup: the other way round. One swap an end a round, the
# candidate with the most slack of the other kind first; a swap that does
# not improve the end's slack or breaks the other margin is undone.
proc trim_pass {kind rounds} {
  global trim_hold_margin trim_setup_margin
  if {$kind eq "hold"} {
    set delay min; set other max; set step 1
    set margin $trim_hold_margin; set other_margin $trim_setup_margin
  } else {
    set delay max; set other min; set step -1
    set margin $trim_setup_margin; set other_margin $trim_hold_margin
  }
  set swaps 0
  set left {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      set left {}
      break
    }
    set done 0
    set left {}
    foreach path_end $ends {
      set end_pin [get_property $path_end endpoint]
      set end_name [get_full_name $end_pin]
      set before [pin_slack $end_pin $delay]
      if {$before >= $margin} {
        # An earlier swap this round mended it.
        continue
      }
      set candidates {}
      foreach driver [path_drivers $path_end] {
        lassign $driver inst pin
        set master [vt_step [[$inst getMaster] getName] $step]
        if {$master eq ""} {
          continue
        }
        lappend candidates [list $inst $pin $master [pin_slack $pin $other]]
      }
      set swapped 0
      foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate inst pin master other_slack
        if {$other_slack < $other_margin} {
          break
        }
        set old [$inst getMaster]
        swap_master $inst $master
        set after [pin_slack $end_pin $delay]
        if {$after > $before && [pin_slack $pin $other] >= $other_margin} {
          puts "TRIM: $kind $end_name [format %.1f $before] -> [format %.1f $after] ps,\
            [$inst getName] [$old getName] -> [$master getName]"
          incr swaps
          set swapped 1
          break
        }
        swap_master $inst $old
      }
      if {$swapped} {
        incr done
      } else {
        lappend left [list $end_name $before]
      }
    }
    puts "TRIM: $kind round $round, [llength $ends] ends under [format %.1f $margin] ps, $done swaps"
    if {$done == 0} {
      break
    }
  }
  foreach entry $left {
    lassign $entry name slack
    puts "TRIM: $kind end $name left at [format %.1f $slack] ps"
  }
  return [list $swaps [llength $left]]
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
lassign [trim_pass hold 20]  hold_swaps hold_left
lassign [trim_pass setup 20] setup_swaps setup_left
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $build/5_4_trim.odb
report_stage 5_4_trim
puts "5_4_trim: $hold_swaps hold and $setup_swaps setup swaps, $hold_left hold and $setup_left setup ends left\
  under the margins, setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps, hold\
  [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
