# ============================================================================
# balance.tcl
# Delay buffers that balance the top's clock branches
# ============================================================================

# The trunk of clock.tcl ends in one branch buffer per column for the
# partitions (clkbuf_part_N) and one for the top registers (clkbuf_reg_N).
# Every branch is brought to the latest of them by delay buffers at its
# input: at the clock tree stage on placement estimates, and again at global
# route, because in r12 register branch 1 came out 64 ps later once routed
# than its estimate, and the other branches up to 18 ps earlier.

set balance_buffer     $clock_buffer
set balance_max_steps  16
# A delay buffer's first guess (ps), until one is measured
set balance_first_step 15.0

# The tree builder balances wire length, not delay, and where its buffers
# are pushed away from their sinks by a full spine one subtree comes out
# much later than its sibling: in the first run with one branch per unit,
# u_cordic_d stage 3 and stage 4 were clocked 152 ps apart below
# clkbuf_reg_2. Each subtree is delayed to its latest sibling by the tree's
# own buffer, which on a short load adds about 17 ps, half the kit's
# smallest clock buffer (BUFx4, 34 ps), so the steps are finer.
set skew_buffer        $clock_buffer
set skew_first_step    17.0

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The mean clock arrival at the partition's registers from its clock pin,
# written by the partition's views stage
proc partition_latency {} {
  set latency_file [env_or BLOCK_LATENCY ""]
  if {$latency_file eq "" || ![file exists $latency_file]} {
    error "BLOCK_LATENCY names no file ('$latency_file'): the partition's mean clock arrival is needed"
  }
  set handle [open $latency_file]
  set latency ""
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "clk"} {
      set latency [lindex $line 1]
    }
  }
  close $handle
  if {![string is double -strict $latency]} {
    error "$latency_file gives no clk latency"
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Branch arrivals
# ----------------------------------------------------------------------------

# The branch that a clock pin hangs below, found by walking up the tree to
# a branch buffer or one of its clones. Clock gates pass on from CLK.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(clone_[0-9]+_)?clkbuf_(reg_[0-4]|part_[0-3])$} [$driver getName] -> clone branch]} {
      return $branch
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival (ps, slowest corner) of each branch: its top registers,
# or its partitions' registers counted from their clock pins.
proc branch_means {} {
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set branch [clock_branch $iterm]
    if {[string match reg_* $branch]} {
      dict lappend arrivals $branch [expr {[get_property $pin arrival_max_rise] * 1.0}]
    }
  }
  set latency [partition_latency]
  foreach inst [instances_of uora_ant] {
    set branch [clock_branch [$inst findITerm clk]]
    if {![string match part_* $branch]} {
      error "[$inst getName]/clk hangs below no partition branch"
    }
    set pin [get_pins [$inst getName]/clk]
    dict lappend arrivals $branch [expr {[get_property $pin arrival_max_rise] + $latency}]
  }
  set means [dict create]
  foreach branch [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $branch]
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  if {[dict size $means] < 8} {
    error "found [dict size $means] clock branches, expected 8 or 9: [dict keys $means]"
  }
  return $means
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# One more delay buffer at the input of a branch buffer and its clones
proc delay_branch {branch name} {
  global balance_buffer
  set db_block [ord::get_db_block]
  set branch_inst [$db_block findInst clkbuf_$branch]
  set input_net [[$branch_inst findITerm A] getNet]
  set loads {}
  foreach pin [$input_net getITerms] {
    if {[regexp "^(clone_\[0-9\]+_)?clkbuf_${branch}\$" [[$pin getInst] getName]]} {
      lappend loads [[$pin getInst] getName]/A
    }
  }
  lassign [$branch_inst getLocation] x y
  insert_buffer -buffer_cell $balance_buffer -net [$input_net getName] -load_pins [get_pins $loads] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name clknet_[string range $name 7 end]
}

# Brings every branch within half a delay buffer of the latest. The first
# pass adds one buffer to each early branch to measure a buffer's delay, and
# later passes add what each gap then calls for. After each pass the given
# update runs (a new estimate, or a reroute and estimate) and the branches
# are measured again. Writes reports/<stage>.balance.rpt.
proc balance_branches {stage update} {
  global build balance_max_steps balance_first_step
  set first [branch_means]
  set target [tcl::mathfunc::max {*}[dict values $first]]
  set step_ps $balance_first_step
  set added [dict create]
  dict for {branch mean} $first {
    dict set added $branch 0
  }
  set means $first
  for {set pass 1} {$pass <= 5} {incr pass} {
    set inserted 0
    set planned [dict create]
    dict for {branch mean} $means {
      set count [expr {int(round(($target - $mean) / $step_ps))}]
      if {$pass == 1} {
        set count [expr {min($count, 1)}]
      }
      set count [expr {min($count, $balance_max_steps - [dict get $added $branch])}]
      for {set step 1} {$step <= $count} {incr step} {
        set index [expr {[dict get $added $branch] + 1}]
        delay_branch $branch clkbuf_delay_${stage}_${branch}_$index
        dict set added $branch $index
      }
      if {$count > 0} {
        dict set planned $branch $count
        incr inserted $count
      }
    }
    if {$inserted == 0} {
      break
    }
    {*}$update
    set before $means
    set means [branch_means]
    set gained 0.0
    dict for {branch count} $planned {
      set gained [expr {$gained + [dict get $means $branch] - [dict get $before $branch]}]
    }
    if {$gained / $inserted > 0.5} {
      set step_ps [expr {$gained / $inserted}]
    }
    puts [format "balance: %s pass %d, %d delay buffers of %.1f ps each" $stage $pass $inserted $step_ps]
  }

  set report [open $build/reports/$stage.balance.rpt w]
  puts $report "Partition mean clock arrival from its clock pin: [partition_latency] ps"
  puts $report "Target: [format %.1f $target] ps (slowest corner, late)\n"
  puts $report "Mean late arrival of each branch before and after its delay buffers, ps"
  puts $report [format "%-8s %10s %10s %8s" branch before after buffers]
  dict for {branch mean} $first {
    puts $report [format "%-8s %10.1f %10.1f %8d" $branch $mean [dict get $means $branch] [dict get $added $branch]]
    puts [format "balance: %s %s from %.1f to %.1f ps with %d delay buffers, target %.1f ps" $stage $branch \
      $mean [dict get $means $branch] [dict get $added $branch] $target]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Skew inside a branch
# ----------------------------------------------------------------------------

# Clock pins of the cells of a clock tree, as opposed to its sinks
proc is_tree_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

# The output net of a tree cell
proc tree_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# Latest late arrival (ps) of the sinks below a net. Every load pin's own
# latest goes into ::skew_latest by pin id. Partition clock pins count
# their partition's latency.
proc subtree_latest {net latency} {
  set latest -1e9
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst]} {
      set below [tree_output $inst]
      if {$below eq "NULL"} {
        continue
      }
      set value [subtree_latest $below $latency]
    } else {
      set sta_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      set value [expr {[get_property $sta_pin arrival_max_rise] * 1.0}]
      if {[[$inst getMaster] isBlock]} {
        set value [expr {$value + $latency}]
      }
    }
    dict set ::skew_latest [$pin getId] $value
    set latest [expr {max($latest, $value)}]
  }
  return $latest
}

# Plans, from the top of a net down, the delay buffers that bring every
# load's latest sink to the latest among its siblings. Each plan entry is
# an instance pin id and a count of buffers.
proc plan_skew {net step} {
  set loads {}
  set latest -1e9
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [dict exists $::skew_latest [$pin getId]]} {
      lappend loads $pin
      set latest [expr {max($latest, [dict get $::skew_latest [$pin getId]])}]
    }
  }
  set plan {}
  foreach pin $loads {
    set count [expr {int(floor(($latest - [dict get $::skew_latest [$pin getId]]) / $step + 0.25))}]
    if {$count > 0} {
      lappend plan [list $pin $count]
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst]} {
      set below [tree_output $inst]
      if {$below ne "NULL"} {
        lappend plan {*}[plan_skew $below $step]
      }
    }
  }
  return $plan
}

# Delays the subtrees of every branch to their latest siblings, in passes
# with the given update in between, and reports the spread of each branch
# before and after in reports/<stage>.skew_balance.rpt. The first pass puts
# at most one buffer on each load, so that later passes plan with a
# buffer's measured delay.
proc balance_subtrees {stage update} {
  global build skew_buffer skew_first_step
  set db_block [ord::get_db_block]
  set latency [partition_latency]
  set branches [lsort [lmap inst [$db_block getInsts] {
    expr {[regexp {^clkbuf_(reg_[0-4]|part_[0-3])$} [$inst getName] -> branch] ? $branch : [continue]}
  }]]
  set step $skew_first_step
  set index 0
  set spread_first [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ::skew_latest [dict create]
    set plan {}
    set spread [dict create]
    foreach branch $branches {
      set values {}
      set latest_of [dict create]
      foreach member [branch_members $branch] {
        set net [tree_output $member]
        dict set latest_of $member [subtree_latest $net $latency]
        lappend values {*}[sinks_below $net]
        lappend plan {*}[plan_skew $net $step]
      }
      dict set spread $branch [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      set latest [tcl::mathfunc::max {*}[dict values $latest_of]]
      dict for {member member_latest} $latest_of {
        set count [expr {int(floor(($latest - $member_latest) / $step + 0.25))}]
        if {$count > 0} {
          lappend plan [list [$member findITerm A] $count]
        }
      }
    }
    if {$pass == 1} {
      set spread_first $spread
    }
    set inserted 0
    foreach entry $plan {
      lassign $entry pin count
      if {$pass == 1} {
        set count [expr {$count >= 2 ? 1 : 0}]
      }
      set inst [$pin getInst]
      set load [$inst getName]/[[$pin getMTerm] getName]
      lassign [$pin getAvgXY] found x y
      for {set k 0} {$k < $count} {incr k} {
        incr index
        set name clkbuf_skew_${stage}_$index
        insert_buffer -buffer_cell $skew_buffer -net [[$pin getNet] getName] -load_pins [get_pins $load] \
          -location [list [um $x] [um $y]] -buffer_name $name -net_name clknet_[string range $name 7 end]
        incr inserted
      }
    }
    puts [format "skew: %s pass %d, %d delay buffers at %.1f ps each" $stage $pass $inserted $step]
    if {$inserted == 0 && $pass > 1} {
      break
    }
    if {$inserted == 0} {
      continue
    }
    {*}$update
    set step [skew_buffer_delay $stage $step]
  }
  set ::skew_latest [dict create]
  set spread_last [dict create]
  foreach branch $branches {
    set values {}
    foreach member [branch_members $branch] {
      set net [tree_output $member]
      subtree_latest $net $latency
      lappend values {*}[sinks_below $net]
    }
    dict set spread_last $branch [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  set report [open $build/reports/$stage.skew_balance.rpt w]
  puts $report "Earliest and latest late arrival below each branch buffer, ps, before and after"
  puts $report "the $index delay buffers ($skew_buffer) of $stage\n"
  puts $report [format "%-8s %10s %10s %10s %10s %10s %10s" branch first last spread first last spread]
  foreach branch $branches {
    lassign [dict get $spread_first $branch] low high
    lassign [dict get $spread_last $branch] low2 high2
    puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $branch $low $high \
      [expr {$high - $low}] $low2 $high2 [expr {$high2 - $low2}]]
    puts [format "skew: %s %s spread %.1f ps before, %.1f ps after" $stage $branch [expr {$high - $low}] \
      [expr {$high2 - $low2}]]
  }
  close $report
}

# A branch buffer and the clones that the clock-net repair made of it. In
# the first run of the subtree balance, a clone of clkbuf_reg_2 clocked the
# core reset synchronizer 164 ps before the branch's latest register.
proc branch_members {branch} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(clone_\[0-9\]+_)?clkbuf_${branch}\$" [$inst getName]]} {
      lappend members $inst
    }
  }
  return $members
}

# Mean delay (ps) of the stage's delay buffers as now timed, or the given
# guess while there are none
proc skew_buffer_delay {stage guess} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_skew_${stage}_* $name]} {
      continue
    }
    set input  [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [get_pins $name/Y] arrival_max_rise]
    set total [expr {$total + $output - $input}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : $guess}]
}

# Arrivals of the sinks (not tree cells) below a net, from the last
# subtree_latest
proc sinks_below {net} {
  set values {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || ![dict exists $::skew_latest [$pin getId]]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst]} {
      set below [tree_output $inst]
      if {$below ne "NULL"} {
        lappend values {*}[sinks_below $below]
      }
    } else {
      lappend values [dict get $::skew_latest [$pin getId]]
    }
  }
  return $values
}
