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
set trunk_buffer  $clock_root_buffer
set branch_buffer $clock_buffer

tech_set_rc {} $clock_wire_layer

set db_block   [ord::get_db_block]
set clock_net  [$db_block findNet clk]
set clock_port [$db_block findBTerm clk]
if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
  error "no clk net or port"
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
# branches and its worst path launched 155 ps after it was captured. A unit
# whose sinks lie on average between columns 1 and 2, more than
# centre_margin um from both, goes instead to a fifth branch at the root,
# so that the loop's centre units share one branch below the root: with
# u_angle on column 2 and u_combine and u_class on column 1, their paths
# crossed the trunk's two sides, which drift 28 ps apart at FF once
# balanced at SS.
set centre_margin 10.0
set partition_pins {}
foreach column $columns {
  foreach inst [lrange $column 1 2] {
    lappend partition_pins [$inst findITerm clk]
  }
}
set unit_votes [dict create]
set unit_sinks [dict create]
set unit_xs    [dict create]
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
  dict lappend unit_xs $unit $x
}
set centre_low  [expr {[lindex $column_x 1] + [dbu $centre_margin]}]
set centre_high [expr {[lindex $column_x 2] - [dbu $centre_margin]}]
set column_sinks [lrepeat 5 {}]
dict for {unit votes} $unit_votes {
  set best 0
  for {set c 1} {$c < 4} {incr c} {
    if {[lindex $votes $c] > [lindex $votes $best]} {
      set best $c
    }
  }
  set xs [dict get $unit_xs $unit]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  if {$mean_x > $centre_low && $mean_x < $centre_high} {
    set best 4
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
set centre_net [trunk_cell clkbuf_reg_4 $branch_buffer $root_x $spine_y $root_net]
foreach iterm [lindex $column_sinks 4] {
  $iterm connect $centre_net
}
lappend register_nets [$centre_net getName]
puts "trunk: centre branch at x [format %.1f [um $root_x]] um, [llength [lindex $column_sinks 4]] top sinks"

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
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![string match clone_*clkbuf_* $name]} {
    continue
  }
  if {![regexp {^clone_[0-9]+_(clkbuf_(reg_[0-4]|part_[0-3]))$} $name -> branch]} {
    error "trunk cell $name was cloned"
  }
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect [[[$db_block findInst $branch] findITerm A] getNet]
  puts "trunk: clone $name moved to the input of $branch"
}

# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# Every branch, registers and partitions of every column, is brought to the
# latest of them, so that paths between columns see no skew from the trunk
# either. The constraints are read again by the stage once the tree is done;
# here only the clocks' arrivals are needed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/$block/balance.tcl
# Each pass is measured on legal places, because a branch's delay buffers
# all go in at its branch buffer and the legalizer then spreads them: in
# r17 the centre branch's 13, stacked at the spine centre, came out 190 ps
# later at global route than at this stage.
proc settle {} {
  legalize
  estimate_parasitics -placement
}
balance_subtrees 4_cts settle
balance_branches 4_cts settle
