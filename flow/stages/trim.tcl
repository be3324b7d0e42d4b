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

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return [expr {$slack * 1.0}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Paths are expanded only before the first swap. In r32 a path through a
# flop swapped earlier in the session stopped the tool in its path
# expansion (signal 6), with or without a full update in between, so the
# ends and their candidate cells are collected up front, and every swap
# after that is judged by pin slacks alone.
proc trim_plan {kind margin} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set plan {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set drivers {}
    foreach driver [path_drivers $path_end] {
      lassign $driver inst pin
      lappend drivers [list [$inst getName] $pin]
    }
    lappend plan [list [get_property $path_end endpoint] $drivers]
  }
  return $plan
}

# ----------------------------------------------------------------------------
# One pass
# ----------------------------------------------------------------------------

# kind hold: ends whose hold slack is under trim_hold_margin, cells made
# slower where the setup slack through them stays at trim_setup_margin or
# more. kind setup: the other way round. The candidates of an end are
# tried with the most slack of the other kind first, until the end meets
# its margin; a swap that does not improve the end's slack or breaks the
# other margin is undone.
proc trim_pass {kind plan} {
  global trim_hold_margin trim_setup_margin
  if {$kind eq "hold"} {
    set delay min; set other max; set step 1
    set margin $trim_hold_margin; set other_margin $trim_setup_margin
  } else {
    set delay max; set other min; set step -1
    set margin $trim_setup_margin; set other_margin $trim_hold_margin
  }
  set block [ord::get_db_block]
  set swaps 0
  set left 0
  foreach entry $plan {
    lassign $entry end_pin drivers
    set end_name [get_full_name $end_pin]
    set slack [pin_slack $end_pin $delay]
    set candidates {}
    foreach driver $drivers {
      lassign $driver inst_name pin
      lappend candidates [list $inst_name $pin [pin_slack $pin $other]]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      if {$slack >= $margin} {
        break
      }
      lassign $candidate inst_name pin other_slack
      if {$other_slack < $other_margin} {
        break
      }
      set inst [$block findInst $inst_name]
      set old [$inst getMaster]
      set master [vt_step [$old getName] $step]
      if {$master eq ""} {
        continue
      }
      $inst swapMaster $master
      set after [pin_slack $end_pin $delay]
      if {$after > $slack && [pin_slack $pin $other] >= $other_margin} {
        puts "TRIM: $kind $end_name [format %.1f $slack] -> [format %.1f $after] ps,\
          $inst_name [$old getName] -> [$master getName]"
        set slack $after
        incr swaps
      } else {
        $inst swapMaster $old
      }
    }
    if {$slack < $margin} {
      puts "TRIM: $kind end $end_name left at [format %.1f $slack] ps"
      incr left
    }
  }
  puts "TRIM: $kind, [llength $plan] ends under [format %.1f $margin] ps, $swaps swaps, $left left"
  return [list $swaps $left]
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set hold_plan    [trim_plan hold $trim_hold_margin]
set setup_plan   [trim_plan setup $trim_setup_margin]
lassign [trim_pass hold $hold_plan]   hold_swaps hold_left
lassign [trim_pass setup $setup_plan] setup_swaps setup_left

# The incremental update after a flop's swap left the design's worst setup
# slack at -1,089.5 ps in r31, where a fresh session read +12.3 ps, so the
# figures below come from a full update.
sta::arrivals_invalid
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The final stage, in a session of its own, writes the report.
write_db $build/5_4_trim.odb
puts "5_4_trim: $hold_swaps hold and $setup_swaps setup swaps, $hold_left hold and $setup_left setup ends left\
  under the margins, setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps, hold\
  [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
