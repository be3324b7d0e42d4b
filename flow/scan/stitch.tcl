# ============================================================================
# stitch.tcl
# Stitches the scan flops into chains by location
# ============================================================================

# Runs on the globally placed block after swap.tcl, with ::tech set and
# BLOCK and BUILD_DIR in the environment. A caller may set scan_report,
# scan_synchronizers, scan_edge (north or south, the edge that holds the
# scan ports) and scan_band (um) beforehand.

set block [ord::get_db_block]
set build $::env(BUILD_DIR)

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------

# Clock port to chain bits. Bits 0 to 47 of the top belong to the
# partitions and pass through it.
set plans [dict create \
  uora_ant {clk {0 1 2 3 4 5}} \
  uora_top {clk {48 49 50 51 52} ring_clk {53}}]
set scan_chains [dict get $plans $::env(BLOCK)]
set max_length  1000

if {![info exists scan_report]} {
  set scan_report $build/scan/chains.txt
}
if {![info exists scan_synchronizers]} {
  set scan_synchronizers $build/synth/synchronizers.txt
}
file mkdir [file dirname $scan_report]

# The database keeps the brackets of bus bits escaped.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set scan_masters [dict values $::tech(scan_pairs)]
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop belongs to the clock port that its CLK pin traces back to, through
# buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    set clock  [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set iterm $clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return {}
    }
  }
  return {}
}

set domains [dict create]
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    error "scan stitch: [$flop getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $flop
}

# ----------------------------------------------------------------------------
# Synchronizer stages other than the last
# ----------------------------------------------------------------------------

# Every stage of a synchronizer but the last feeds the next stage and
# nothing else, so none of them may end a chain, where it would also feed a
# scan output. Such a stage is the flop that drives the D of another flop of
# the same synchronizer. The stages are joined through inverters because
# the flops have QN only.
proc source_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    if {[$inst findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
      return [$inst getName]
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

set handle [open $scan_synchronizers]
set paths  [lmap line [split [string trim [read $handle]] \n] {lindex $line 0}]
close $handle

set inner_stages {}
foreach path $paths {
  set members [lmap flop $flops {
    set name [$flop getName]
    if {[string first "$path." [plain $name]] == 0} {set name} else continue
  }]
  if {[llength $members] == 0} {
    error "scan stitch: no flops found in synchronizer $path"
  }
  foreach name $members {
    set source [source_flop [[$block findInst $name] findITerm D]]
    if {[lsearch -exact $members $source] >= 0 && [lsearch -exact $inner_stages $source] < 0} {
      lappend inner_stages $source
    }
  }
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Each domain is cut into as many vertical slabs as it has chains. A chain
# runs down the left half of its slab and back up the right half, so both
# of its ends lie at the edge with the scan ports.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [center $a] 1] - [lindex [center $b] 1]}]
}

proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set start [expr {$i * $count / $parts}]
    set end   [expr {($i + 1) * $count / $parts - 1}]
    lappend result [lrange $items $start $end]
  }
  return $result
}

# A half-slab is walked in horizontal bands scan_band um high, west to east
# and back in turn, so that neighbours in a chain lie side by side. Without
# a band it is walked by height alone, which in r12 left the top's chains
# stepping across half-slabs 57 um wide and 130 pins over the slew limit.
proc walk {flops} {
  global scan_band
  if {![info exists scan_band] || $scan_band <= 0} {
    return [lsort -command by_y $flops]
  }
  set height [dbu $scan_band]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex [center $flop] 1] / $height}] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -command by_x [dict get $rows $row]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The chain ends face the north edge unless scan_edge says south.
set port_edge_high [expr {!([info exists scan_edge] && $scan_edge eq "south")}]

dict for {port bits} $scan_chains {
  if {![dict exists $domains $port] || [llength [dict get $domains $port]] < 2 * [llength $bits]} {
    error "scan stitch: too few flops on $port for [llength $bits] chains"
  }
}

set chains [dict create]
dict for {port members} $domains {
  set bits [dict get $scan_chains $port]
  set slabs [split_even [lsort -command by_x $members] [llength $bits]]
  foreach bit $bits slab $slabs {
    lassign [split_even $slab 2] left right
    set down [walk $left]
    set up   [walk $right]
    if {$port_edge_high} {
      set down [lreverse $down]
    } else {
      set up [lreverse $up]
    }
    set chain [concat $down $up]

    if {[llength $chain] > $max_length} {
      error "scan stitch: chain $bit on $port holds [llength $chain] flops"
    }

    # No chain may end on a synchronizer stage other than the last, because
    # its output would then reach a port outside the synchronizer.
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      if {[lsearch -exact $inner_stages [[lindex $chain $k] getName]] < 0} {
        break
      }
    }
    if {$k < 0} {
      error "scan stitch: chain $bit on $port holds only synchronizer stages that feed another stage"
    }
    if {$k != $last} {
      set move  [lindex $chain $k]
      set chain [linsert [lreplace $chain $k $k] end $move]
    }
    dict set chains $bit [list $port $chain]
  }
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net  [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A chain starts behind any port buffers on its scan input.
proc chain_input {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [output_net $block [$inst findITerm Y]]
  }
  return $net
}

# The RTL ties each scan output low, through a buffer from synthesis and
# perhaps a port buffer. The first buffer is moved from the tie to the last
# flop, and a tie left without loads is removed. Without a buffer the port
# itself moves, and the tie net gives up the port's name.
proc chain_output {block bterm last} {
  set net    [$bterm getNet]
  set buffer {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_buffer [$driver getInst]]} {
      break
    }
    set buffer [[$driver getInst] findITerm A]
    set net    [$buffer getNet]
  }

  if {$buffer ne {}} {
    $buffer disconnect
    $buffer connect $last
  } else {
    set net [$bterm getNet]
    $bterm disconnect
    if {[$net getName] eq [$bterm getName]} {
      $net rename "[string map {\\ {} [ _ ] {}} [$bterm getName]]_tie"
    }
    if {[llength [$last getBTerms]] == 0} {
      $last rename [$bterm getName]
    }
    $bterm connect $last
  }

  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
  }
}

set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [plain [$bterm getName]] $bterm
}
dict for {bit plan} $chains {
  foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
    if {![dict exists $ports $name]} {
      error "scan stitch: no port $name"
    }
  }
}

set handle [open $scan_report w]
puts $handle "# Each flop passes QN to the next SI, so every stage inverts the shifted bit."
foreach name [lsort $inner_stages] {
  puts $handle "# Synchronizer stage that feeds another, never a chain end: [plain $name]"
}
puts $handle [format "%-5s %-9s %6s  %-40s %s" chain clock length first last]
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] port chain

  set previous [chain_input $block [dict get $ports "scan_in\[$bit\]"]]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }
  chain_output $block [dict get $ports "scan_out\[$bit\]"] $previous

  puts $handle [format "%-5d %-9s %6d  %-40s %s" $bit $port [llength $chain] \
    [plain [[lindex $chain 0] getName]] [plain [[lindex $chain end] getName]]]
}
close $handle

puts "scan stitch: [llength $flops] flops in [dict size $chains] chains,\
  [llength $inner_stages] synchronizer stages that feed another kept off chain ends"
