# ============================================================================
# clock.tcl
# Top clock trees: a trunk from clk along the spine with a tap per column,
# balanced against the partitions, and a tree for ring_clk
# ============================================================================

# clk runs from its south-edge pin up the channel to the spine centre, then
# west and east along the spine to one tap per column. Each tap has two
# branches: one drives the clock pins of the column's two partitions, the
# other the top registers nearest the column, below a tree that the builder
# grows from that branch alone. The partitions' own insertion delay, the
# mean clock arrival at their registers from the views stage, is then
# balanced at each column by delay buffers on the earlier branch, so that
# the top registers beside a partition are clocked with its registers.

# Trunk cells. The branch and delay buffers are the tree's own cell.
set trunk_buffer       $clock_root_buffer
set branch_buffer      $clock_buffer
set balance_max_steps  16
# A delay buffer's first guess (ps), until one is measured
set balance_first_step 15.0

tech_set_rc {} $clock_wire_layer

set db_block   [ord::get_db_block]
set clock_net  [$db_block findNet clk]
set clock_port [$db_block findBTerm clk]
if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
  error "no clk net or port"
}

# ----------------------------------------------------------------------------
# Partition latency from the views stage
# ----------------------------------------------------------------------------

set latency_file [env_or BLOCK_LATENCY ""]
if {$latency_file eq "" || ![file exists $latency_file]} {
  error "BLOCK_LATENCY names no file ('$latency_file'): the partition's mean clock arrival is needed"
}
set handle [open $latency_file]
set partition_latency ""
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "clk"} {
    set partition_latency [lindex $line 1]
  }
}
close $handle
if {![string is double -strict $partition_latency]} {
  error "$latency_file gives no clk latency"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Columns pair the partitions by name: u_ant0 and u_ant1, u_ant2 and u_ant3,
# and so on, north then south.
set partitions [instances_of uora_ant]
if {[llength $partitions] != 8} {
  error "expected 8 partitions, found [llength $partitions]"
}
set columns {}
set spine_y 0.0
foreach {north south} $partitions {
  set xs {}
  foreach inst [list $north $south] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on clk"
    }
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    set spine_y [expr {$spine_y + $y / 8.0}]
  }
  lappend columns [list [expr {round(([lindex $xs 0] + [lindex $xs 1]) / 2.0)}] $north $south]
}
set spine_y [expr {round($spine_y)}]

set column_x [lmap column $columns {lindex $column 0}]
set west_x [expr {round(([lindex $column_x 0] + [lindex $column_x 1]) / 2.0)}]
set east_x [expr {round(([lindex $column_x 2] + [lindex $column_x 3]) / 2.0)}]
set root_x [expr {round(($west_x + $east_x) / 2.0)}]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
# The entry buffer sits at the pin, so that the port's weak driver sees a
# short wire, and a repeater halves the run up the channel.
set entry_y   [expr {$port_y + [dbu 2.0]}]
set channel_y [expr {($entry_y + $spine_y) / 2}]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every clk sink but the partitions goes to the column nearest most of its
# unit's sinks, so that a unit's paths share their branch and lose no skew
# or derate between branches. In r10 the symbol-lag CORDIC straddled two
# branches and its worst path launched 155 ps after it was captured.
set partition_pins {}
foreach column $columns {
  foreach inst [lrange $column 1 2] {
    lappend partition_pins [$inst findITerm clk]
  }
}
set unit_votes [dict create]
set unit_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {$iterm in $partition_pins || ![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set c 1} {$c < 4} {incr c} {
    if {abs($x - [lindex $column_x $c]) < abs($x - [lindex $column_x $best])} {
      set best $c
    }
  }
  set unit [lindex [split [[$iterm getInst] getName] .] 0]
  dict update unit_votes $unit votes {
    if {![info exists votes]} {
      set votes {0 0 0 0}
    }
    lset votes $best [expr {[lindex $votes $best] + 1}]
  }
  dict lappend unit_sinks $unit $iterm
}
set column_sinks [lrepeat 4 {}]
dict for {unit votes} $unit_votes {
  set best 0
  for {set c 1} {$c < 4} {incr c} {
    if {[lindex $votes $c] > [lindex $votes $best]} {
      set best $c
    }
  }
  lset column_sinks $best [concat [lindex $column_sinks $best] [dict get $unit_sinks $unit]]
  if {[tcl::mathop::+ {*}$votes] >= 100} {
    puts "trunk: unit $unit to column $best, nearest columns $votes"
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

proc trunk_cell {name master_name x y input_net} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Sinks leave clk first, so that it drives the entry buffer alone.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

set entry_net   [trunk_cell clkbuf_trunk_entry   $trunk_buffer $port_x $entry_y   $clock_net]
set channel_net [trunk_cell clkbuf_trunk_channel $trunk_buffer $port_x $channel_y $entry_net]
set root_net    [trunk_cell clkbuf_trunk_root    $trunk_buffer $root_x $spine_y   $channel_net]
set side_net  [list \
  [trunk_cell clkbuf_trunk_west $trunk_buffer $west_x $spine_y $root_net] \
  [trunk_cell clkbuf_trunk_east $trunk_buffer $east_x $spine_y $root_net]]

set register_nets {}
foreach column $columns c {0 1 2 3} {
  lassign $column x north south
  set feed [lindex $side_net [expr {$c / 2}]]
  set part_net [trunk_cell clkbuf_part_$c $branch_buffer $x $spine_y $feed]
  set reg_net  [trunk_cell clkbuf_reg_$c  $branch_buffer $x $spine_y $feed]
  [$north findITerm clk] connect $part_net
  [$south findITerm clk] connect $part_net
  foreach iterm [lindex $column_sinks $c] {
    $iterm connect $reg_net
  }
  lappend register_nets [$reg_net getName]
  puts "trunk: column $c at x [format %.1f [um $x]] um, [$north getName] and [$south getName],\
    [llength [lindex $column_sinks $c]] top sinks"
}

# ----------------------------------------------------------------------------
# Trees below the register branches, and ring_clk
# ----------------------------------------------------------------------------

# The builder stops with CTS-0118 on its dummy load cell although the kit
# has that cell, so dummy loads are left out.
clock_tree_synthesis -clk_nets [concat $register_nets ring_clk] -buf_list $clock_buffer \
  -root_buf $clock_root_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# The clock-net repair can clone a branch buffer, and in r12 a clone of
# clkbuf_reg_2 fed from the trunk skipped the branch's delay buffers and
# clocked the core reset synchronizer 300 ps before the mean arrival. Each
# clone is moved to its branch's input, where the delay buffers go in.
set branch_clones [dict create]
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![string match clone_*clkbuf_* $name]} {
    continue
  }
  if {![regexp {^clone_[0-9]+_(clkbuf_(reg|part)_[0-3])$} $name -> branch]} {
    error "trunk cell $name was cloned"
  }
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect [[[$db_block findInst $branch] findITerm A] getNet]
  dict lappend branch_clones $branch $name
  puts "trunk: clone $name moved to the input of $branch"
}

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# The constraints are read again by the stage once the tree is done; here
# only the clocks' arrivals are needed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timer pins by database pin, for the registers and the partitions
set sta_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}
foreach column $columns {
  foreach inst [lrange $column 1 2] {
    dict set sta_pins [$inst findITerm clk] [get_pins [$inst getName]/clk]
  }
}

proc arrival_ps {iterm} {
  set pin [dict get $::sta_pins $iterm]
  return [expr {[get_property $pin arrival_max_rise] * 1.0}]
}

# Mean late arrival (ps, slowest corner) of the column's registers and of
# its partitions' registers.
proc column_arrivals {c} {
  global columns column_sinks partition_latency
  lassign [lindex $columns $c] x north south
  set partition [expr {([arrival_ps [$north findITerm clk]] + [arrival_ps [$south findITerm clk]]) / 2.0 \
    + $partition_latency}]
  set sum 0.0
  set count 0
  foreach iterm [lindex $column_sinks $c] {
    set sum [expr {$sum + [arrival_ps $iterm]}]
    incr count
  }
  return [list [expr {$sum / $count}] $partition]
}

# Clock pins of the column's top sinks now lie below the built tree, on
# nets of their own, but keep their iterms, so the lists still hold.
#
# Every branch, registers and partitions of every column, is brought to one
# target, the latest of them, so that paths between columns see no skew
# from the trunk either. A branch gets delay buffers at its root until it
# lies within half a buffer's delay of the target.
set first [lmap c {0 1 2 3} {column_arrivals $c}]
set target 0.0
foreach pair $first {
  set target [tcl::mathfunc::max $target {*}$pair]
}

proc delay_branch {c branch kind target} {
  global db_block columns spine_y branch_buffer balance_first_step balance_max_steps branch_clones
  set x [lindex $columns $c 0]
  set index [expr {$kind eq "registers" ? 0 : 1}]
  set arrival [lindex [column_arrivals $c] $index]
  set step_ps $balance_first_step
  set steps 0
  set loads [list $branch/A]
  if {[dict exists $branch_clones $branch]} {
    foreach clone [dict get $branch_clones $branch] {
      lappend loads $clone/A
    }
  }
  while {$steps < $balance_max_steps && $target - $arrival > $step_ps / 2.0} {
    set input [[$db_block findInst $branch] findITerm A]
    incr steps
    set name clkbuf_delay_${c}_[string index $kind 0]$steps
    insert_buffer -buffer_cell $branch_buffer -net [[$input getNet] getName] -load_pins [get_pins $loads] \
      -location [list [um $x] [um $spine_y]] -buffer_name $name -net_name clknet_[string range $name 7 end]
    estimate_parasitics -placement
    set before $arrival
    set arrival [lindex [column_arrivals $c] $index]
    if {$arrival - $before > 0.5} {
      set step_ps [expr {$arrival - $before}]
    }
  }
  return $steps
}

set report [open $build/reports/4_cts.trunk.rpt w]
puts $report "Partition mean clock arrival from its clock pin: $partition_latency ps"
puts $report "Target: [format %.1f $target] ps (slowest corner, late)"
puts $report [format "%-8s %12s %12s %8s %12s %12s %8s" column registers partitions delays \
  "registers" "partitions" delays]
foreach c {0 1 2 3} {
  set register_steps  [delay_branch $c clkbuf_reg_$c registers $target]
  set partition_steps [delay_branch $c clkbuf_part_$c partitions $target]
  lassign [lindex $first $c] first_registers first_partitions
  lassign [column_arrivals $c] registers partitions
  puts $report [format "%-8d %12.1f %12.1f %8s %12.1f %12.1f %8s" $c $first_registers $first_partitions "" \
    $registers $partitions "$register_steps/$partition_steps"]
  puts "trunk: column $c registers [format %.1f $registers] ps, partitions [format %.1f $partitions] ps,\
    target [format %.1f $target] ps, with $register_steps and $partition_steps delay buffers\
    (from [format %.1f $first_registers] and [format %.1f $first_partitions])"
}
puts $report "\nBefore and after the delay buffers on the register and partition branches; mean late arrival, ps"
close $report
