# ============================================================================
# clock.tcl
# Antenna partition clock tree, SRAMs on the register tree
# ============================================================================

# Clock nets below this node that drive no clock buffer of the tree.
proc leaf_clock_nets {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getMaster] ni $::clock_tree_masters} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr buffers
        lappend leaves {*}[leaf_clock_nets [$output getNet]]
      }
    }
  }
  if {$buffers == 0} {
    return [list $net]
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, which costs hold buffers on every SRAM input.
# Their clock pins are cut before the tree is built and joined afterwards to
# the nearest leaf of the same clock.
set sram_clocks {}
foreach master $tech(macros) {
  foreach sram [instances_of $master] {
    set pin [$sram findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

tech_set_rc {} $clock_wire_layer

# The builder stops with CTS-0118 on its dummy load cell although the kit
# has that cell, so dummy loads are left out.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# SRAM clock pins back on the tree
# ----------------------------------------------------------------------------

set clock_tree_masters {}
foreach cell [concat $clock_buffer $clock_root_buffer] {
  lappend clock_tree_masters [[ord::get_db] findMaster $cell]
}

foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach leaf [leaf_clock_nets $root] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq {}} {
    set best $root
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName], [format %.1f [um $best_distance]] um from its driver"
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------

# A sink far from its driver gets a buffer of its own beside that driver,
# so that the long wire does not slow the other loads. The builder hung a
# flop beside u_ltf3 straight on a trunk net 77 um away (156 ps of clock
# slew), and the SRAMs join leaves up to 93 um away.
#
# An SRAM clock pin (25 fF, as much as 50 flops) gets its buffer at any
# distance. In r36 u_ltf0 sat 32 um from its leaf's driver with 17 flops,
# whose clock pins then read up to 60.9 ps at TT against the 60 ps limit.
# The SRAMs' paths have over 400 ps of setup to spare at SS, so the
# buffer's delay costs nothing there.
set far_sinks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ni $clock_tree_masters} {
    continue
  }
  lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] in $clock_tree_masters} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance > $far_sink_distance || [[[$iterm getInst] getMaster] isBlock]} {
      lappend far_sinks [list $net $iterm $driver_x $driver_y $distance]
    }
  }
}

set index 0
foreach entry $far_sinks {
  lassign $entry net iterm driver_x driver_y distance
  set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  incr index
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins [get_pins $sink] \
    -location [list [um $driver_x] [um $driver_y]] -buffer_name clkbuf_far_$index -net_name clknet_far_$index
  puts "$sink buffered by clkbuf_far_$index, [format %.1f $distance] um from [$net getName]'s driver"
}
