# ============================================================================
# floorplan.tcl
# Top partitions, keep-out, pin edges and spine regions
# ============================================================================

set db_block [ord::get_db_block]
set core     [$db_block getCoreArea]
set core_x1  [um [$core xMax]]
set core_y1  [um [$core yMax]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# North row faces down (MX) and south row up (R0), so every pin edge faces
# the spine. The south row starts east of the keep-out.
set north_row {u_ant0 u_ant2 u_ant4 u_ant6}
set south_row {u_ant1 u_ant3 u_ant5 u_ant7}

set found [lmap inst [instances_of uora_ant] {$inst getName}]
if {[lsort $found] ne [lsort [concat $north_row $south_row]]} {
  error "partition instances are $found"
}

foreach name $north_row column {0 1 2 3} {
  set x [expr {$north_row_x + $column * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $north_row_y] -orientation MX
  [$db_block findInst $name] setPlacementStatus FIRM
}
foreach name $south_row column {0 1 2 3} {
  set x [expr {$south_row_x + $column * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $south_row_y] -orientation R0
  [$db_block findInst $name] setPlacementStatus FIRM
}
puts [format "partitions %.2f x %.2f um, pitch %.3f um, channels %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $partition_pitch $channel $die_width $die_height]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The process monitor's square and its halo take no cells and no routing
# on M1 to M4.
set keepout [expr {$keepout_size + $keepout_halo}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $db_block [[ord::get_db_tech] findLayer $layer] \
    0 0 [dbu $keepout] [dbu $keepout]
}

# Cells are kept out by cutting the rows back to the keep-out's edge, which
# also keeps taps and end caps out. A placement blockage is not used,
# because the global placer charges it to every placement region as well,
# and the regions in the spine then diverge.
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout] || [$box xMin] >= [dbu $keepout]} {
    continue
  }
  set site    [$row getSite]
  set width   [$site getWidth]
  set start   [expr {int(ceil(double([dbu $keepout] - [$box xMin]) / $width)) * $width + [$box xMin]}]
  set sites   [expr {([$box xMax] - $start) / $width}]
  set name    [$row getName]
  set orient  [$row getOrient]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $db_block $name $site $start $y $orient HORIZONTAL $sites $width
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bit_names {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Each antenna's feed enters over its own partition. North and south
# partitions of a column overlap in x, so their groups split the overlap.
set spans {}
for {set column 0} {$column < 4} {incr column} {
  set north_x [expr {$north_row_x + $column * $partition_pitch}]
  set south_x [expr {$south_row_x + $column * $partition_pitch}]
  lappend spans [list $north_x [expr {$north_x + $partition_width}]]
  lappend spans [list $south_x [expr {$south_x + $partition_width}]]
}
set bounds [list [lindex $spans 0 0]]
for {set antenna 1} {$antenna < 8} {incr antenna} {
  set west_end   [lindex $spans [expr {$antenna - 1}] 1]
  set east_start [lindex $spans $antenna 0]
  lappend bounds [expr {($west_end + $east_start) / 2.0}]
}
lappend bounds [lindex $spans 7 1]

set placed 0
for {set antenna 0} {$antenna < 8} {incr antenna} {
  set from [expr {[lindex $bounds $antenna] + 2.0}]
  set to   [expr {[lindex $bounds [expr {$antenna + 1}]] - 2.0}]
  incr placed [place_pin_row [list ant${antenna}_smp_* ant${antenna}_tone_*] \
    north $pin_layer_vertical $from $to]
}

# MAC pins beside the north-east strip, from the spine up and at a close
# step, so that the descriptor intake and the report outputs, which sit in
# the strip's lower end, lie beside their pins. Spread over the whole strip
# in r12, trig_valid ran 96 um to the intake registers over six repeaters.
set mac_pin_step  0.5
set mac_pin_count [expr {[llength [block_terms trig_*]] + [llength [block_terms rpt_*]]}]
set mac_pin_start [expr {$north_row_y + 2.0}]
incr placed [place_pin_row {trig_* rpt_*} east $pin_layer_horizontal \
  $mac_pin_start [expr {$mac_pin_start + $mac_pin_step * ($mac_pin_count - 1)}]]

# Ring pins above the keep-out
incr placed [place_pin_row {ring_*} west $pin_layer_horizontal \
  [expr {$keepout + 20.0}] [expr {$spine_y0 - 20.0}]]

# South edge. Each column's scan chains sit under its south partition, and
# clk with the other test and reset pins sits in the channel between
# u_ant3 and u_ant5, nearest the spine centre.
for {set column 0} {$column < 4} {incr column} {
  set south_x [expr {$south_row_x + $column * $partition_pitch}]
  set first [expr {12 * $column}]
  set last  [expr {$first + 11}]
  incr placed [place_pin_row [concat [bit_names scan_in $first $last] [bit_names scan_out $first $last]] \
    south $pin_layer_vertical [expr {$south_x + 20.0}] [expr {$south_x + 80.0}]]
}
set channel_x [expr {$south_row_x + 2 * $partition_pitch - $channel}]
incr placed [place_pin_row [concat [bit_names scan_in 48 53] scan_en rst_n clk test_mode \
  [bit_names scan_out 48 53]] south $pin_layer_vertical \
  [expr {$channel_x + 0.5}] [expr {$channel_x + $channel - 0.5}]]

set signal_ports [llength [block_terms *]]
if {$placed != $signal_ports} {
  error "placed $placed of $signal_ports signal ports"
}

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------

# Registers join a region by name, matched without the escapes that the
# database adds to brackets. Yosys names an output register of a submodule
# after the top-level net it drives, so those nets are listed too, sliced
# per antenna or per column.
proc bus_slice {bus index width} {
  set first [expr {$index * $width}]
  return [lmap bit [bit_names $bus $first [expr {$first + $width - 1}]] {
    string map [list "\[" "\\\[" "\]" "\\\]"] $bit
  }]
}

proc column_patterns {column} {
  set north [expr {2 * $column}]
  set south [expr {$north + 1}]
  set patterns [list u_column$column.* u_feed$north.* u_feed$south.*]
  foreach antenna [list $north $south] {
    foreach {bus width} {feed_smp_data 28 feed_tone_data 32 feed_smp_valid 1 feed_tone_valid 1
                         ant_rst_n 1} {
      lappend patterns {*}[bus_slice $bus $antenna $width]
    }
  }
  foreach {bus width} {ant_cmd_kind 2 ant_cmd_tone 10 ant_cor_timing 16 ant_cor_freq 16
                       ant_cfg_stf_thr 4 ant_cfg_stf_run 6 ant_cfg_stf_pmin 16
                       col_beat 2 col_lanes 136 col_found 2 col_arrival 12} {
    lappend patterns {*}[bus_slice $bus $column $width]
  }
  return [lmap pattern $patterns {string cat $pattern *}]
}

proc pair_patterns {pair} {
  set patterns {}
  foreach {bus width} {pair_lanes 140 pair_found 4 pair_any 1 pair_arrival 12} {
    lappend patterns {*}[bus_slice u_combine.$bus $pair $width]
  }
  return [lmap pattern $patterns {string cat $pattern *}]
}

# A region takes its registers by name and, where it has room, the logic
# that feeds them back to the previous registers, because the placer keeps
# every cell that is not a member out of a region's box. Without its logic
# a unit is stretched around the box on long wires.
proc fanin_cone {registers claimed} {
  set cone {}
  set seen [dict create]
  set queue $registers
  while {[llength $queue] > 0} {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name   [$source getName]
        if {[dict exists $seen $name] || [dict exists $claimed $name]
            || [[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL"} {
          continue
        }
        dict set seen $name 1
        lappend cone $source
        lappend queue $source
      }
    }
  }
  return $cone
}

# Each region holds its cells at a density around an anchor, growing along
# the long side of its frame.
proc fit_box {frame anchor area} {
  lassign $frame x0 y0 x1 y1
  lassign $anchor ax ay
  if {$x1 - $x0 >= $y1 - $y0} {
    set half [expr {min(($x1 - $x0) / 2.0, $area / ($y1 - $y0) / 2.0)}]
    set ax [expr {min(max($ax, $x0 + $half), $x1 - $half)}]
    return [list [expr {$ax - $half}] $y0 [expr {$ax + $half}] $y1]
  }
  set half [expr {min(($y1 - $y0) / 2.0, $area / ($x1 - $x0) / 2.0)}]
  set ay [expr {min(max($ay, $y0 + $half), $y1 - $half)}]
  return [list $x0 [expr {$ay - $half}] $x1 [expr {$ay + $half}]]
}

set spine_frame [list $core_margin [expr {$spine_y0 + 1.0}] $core_x1 [expr {$spine_y1 - 1.0}]]
set spine_mid   [expr {($spine_y0 + $spine_y1) / 2.0}]

# Columns sit between the midlines of their two partitions, the pair
# combines between columns 0 and 1 and between columns 2 and 3, and the
# loop's centre units between columns 1 and 2.
set regions {}
set midlines {}
for {set column 0} {$column < 4} {incr column} {
  set north_x [expr {$north_row_x + $column * $partition_pitch}]
  set south_x [expr {$south_row_x + $column * $partition_pitch}]
  set midline [expr {($north_x + $south_x + $partition_width) / 2.0}]
  lappend midlines $midline
  lappend regions [list column$column $spine_frame [list $midline $spine_mid] [column_patterns $column] \
    $region_density]
}
foreach pair {0 1} {
  set midline [expr {([lindex $midlines [expr {2 * $pair}]] + [lindex $midlines [expr {2 * $pair + 1}]]) / 2.0}]
  lappend regions [list pair$pair $spine_frame [list $midline $spine_mid] [pair_patterns $pair] \
    $region_density]
}

# The loop's centre units, with both CORDICs and most of the top's cells,
# sit with their logic between columns 1 and 2, which sizes the spine.
set centre_x [expr {([lindex $midlines 1] + [lindex $midlines 2]) / 2.0}]
lappend regions [list centre $spine_frame [list $centre_x $spine_mid] \
  {u_seq.* u_angle.* u_correct.* u_class.* u_combine.* fin_* angle_* magnitude_s* cmd_* cor_*
   final_* slot_* start* stf_done*} $centre_density]

# Ring node and register file above the keep-out by the west edge, beside
# the ring pins
set ring_frame [list $core_margin [expr {$keepout + $macro_halo}] \
  [expr {$south_row_x - $macro_halo}] [expr {$spine_y0 - 1.0}]]
lappend regions [list ring $ring_frame [list 0 [expr {($keepout + $spine_y0) / 2.0}]] \
  {u_ring.* u_regs.* u_ring_reset.* ring_* reg_* cfg_hold* status_*} $region_density]

# Descriptor and report units in the north-east strip, from the spine up.
# The report FIFO's room flags are named after the top-level nets that they
# drive (report_room_*), so they are listed by name. Left out, the placer
# put them in the centre beside the sequencer that reads them, and the path
# from the descriptor's unit count ran from the strip to the sequencer, back
# to the reservation count in the strip and out to the flags again: three
# crossings of the spine, 1,088 ps of data and -29.1 ps after detailed
# routing in r43. Held in the strip, each path of the loop crosses twice.
set north_row_end [expr {$north_row_x + 3 * $partition_pitch + $partition_width}]
set mac_frame [list [expr {$north_row_end + $macro_halo}] [expr {$spine_y1 + 1.0}] $core_x1 $core_y1]
lappend regions [list mac $mac_frame [list $core_x1 $spine_y1] \
  {u_desc.* u_report.* report_room* rpt_* trig_* tag* a_ru* b_ru* a_count* unit_total* decode_done*
   error_code*} \
  $region_density]

set claimed [dict create]
foreach entry $regions {
  lassign $entry name frame anchor patterns density

  set registers {}
  foreach inst [$db_block getInsts] {
    if {[dict exists $claimed [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set plain_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        lappend registers $inst
        dict set claimed [$inst getName] $name
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "region $name matched no instance"
  }
  set logic [fanin_cone $registers $claimed]
  set members [concat $registers $logic]
  set area 0.0
  foreach inst $members {
    dict set claimed [$inst getName] $name
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  set box [fit_box $frame $anchor [expr {$area / $density}]]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $db_block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-8s %5d registers, %5d logic cells, %7.1f um2, in %.1f %.1f %.1f %.1f" \
    $name [llength $registers] [llength $logic] $area $x0 $y0 $x1 $y1]
}
