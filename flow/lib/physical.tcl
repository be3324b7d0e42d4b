# ============================================================================
# physical.tcl
# Procs shared by the floorplan, place and clock stages
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------

# Reads the kit set-up, the design and the functional constraints, with both
# corners loaded. The design is a netlist or a database, and a bare database
# name is taken from the block's build folder. Routing layers need tracks,
# so a netlist gets its restrictions once the floorplan has them. Sets
# ::block and ::build.
proc open_block {input} {
  global tech block build
  set block [env_or BLOCK ""]
  if {$block eq ""} {
    error "BLOCK is not set"
  }
  set build [env_or BUILD_DIR build/$block]
  set ::env(BUILD_DIR) $build
  file mkdir $build/reports
  set ::env(TECH_TCL) [env_or TECH_TCL build/tech/tech.tcl]
  source flow/lib/tech.tcl

  if {[file extension $input] eq ".v"} {
    tech_read_views
    foreach lef [env_or BLOCK_LEFS ""] {
      read_lef $lef
    }
    read_verilog $input
    link_design $block
  } else {
    if {[file dirname $input] eq "."} {
      set input $build/$input
    }
    read_db $input
    define_corners {*}$tech(corners)
    foreach corner $tech(corners) {
      foreach vt $tech(vts) {
        foreach lib $tech(liberty,$corner,$vt) {
          read_liberty -corner $corner $lib
        }
      }
      foreach macro $tech(macros) {
        read_liberty -corner $corner $tech(macro_lib,$macro)
      }
    }
  }

  # Hardened blocks by corner, given as pairs such as "SS slow.lib FF fast.lib"
  foreach {corner lib} [env_or BLOCK_LIBS ""] {
    read_liberty -corner $corner $lib
  }

  read_sdc [env_or SDC constraints/$block.func.sdc]
  tech_set_rc
  if {[file extension $input] ne ".v"} {
    tech_restrict $block
  }
}

# Runs a scan script in a scope of its own, because the scan scripts keep
# their own block and build variables. Settings come as name value pairs.
proc run_scan_script {path args} {
  foreach {name value} $args {
    set $name $value
  }
  source $path
}

# Detailed placement within the block's displacement limit, in um, where
# its settings give one.
proc legalize {} {
  if {[info exists ::legal_displacement]} {
    detailed_placement -max_displacement $::legal_displacement
  } else {
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Instances of one master, in dictionary order of their names.
proc instances_of {master_name} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc block_terms {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
      lappend found [$term getName]
    }
  }
  return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Places the ports named or matched by the patterns, in that order and by
# bit within a bus, evenly from start to end (um) along one die edge, on the
# layer's tracks.
proc place_pin_row {patterns edge layer start end} {
  global tech
  set ports {}
  foreach pattern $patterns {
    set names [block_terms $pattern]
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      set names [list $pattern]
    }
    foreach name $names {
      if {$name ni $ports} {
        lappend ports $name
      }
    }
  }
  if {[llength $ports] == 0} {
    error "no ports match $patterns"
  }

  # Every routing layer is rect-only with a table of legal widths, so a pin
  # is exactly one wire wide and the wire that reaches it stays a
  # rectangle. Its length along the wire clears the layer's minimum area.
  set die    [[ord::get_db_block] getDieArea]
  set pitch  [dict get $tech(layer,$layer) pitch]
  set width  [dict get $tech(layer,$layer) width]
  set length [expr {4 * $pitch}]
  if {$edge in {north south}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }
  set step   [expr {[llength $ports] > 1 ? ($end - $start) / ([llength $ports] - 1) : 0.0}]
  if {$step > 0 && $step < 2 * $pitch} {
    error "[llength $ports] ports do not fit between $start and $end on $layer"
  }

  # Pins given on the die edge are moved half a width inside it, which
  # PPL-0070 reports for every pin.
  suppress_message PPL 70
  set offset [expr {[dict get $tech(layer,$layer) width] / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]] }
      south { set location [list $along [um [$die yMin]]] }
      east  { set location [list [um [$die xMax]] $along] }
      west  { set location [list [um [$die xMin]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  return [llength $ports]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

# Writes the stage's figures and worst paths under reports/, and returns
# the figures as a dict.
proc report_stage {stage} {
  global build block
  set db_block [ord::get_db_block]
  set core     [$db_block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set vt_count [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    switch -glob [$master getType] {
      CORE_WELLTAP - ENDCAP* {
        set tap_area [expr {$tap_area + $area}]
        continue
      }
      CORE_SPACER - CORE_ANTENNA {
        continue
      }
    }
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set vt [vt_of [$master getName]]
    if {$vt ne ""} {
      dict incr vt_count $vt
    }
  }
  set used [expr {$cell_area + $tap_area + $macro_area}]

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set figures [dict create \
    stage        $stage \
    wns_ps       [format %.1f [expr {min($wns, 0.0)}]] \
    worst_ps     [format %.1f $wns] \
    tns_ps       [format %.1f $tns] \
    cells        $cells \
    cell_um2     [format %.1f $cell_area] \
    macro_um2    [format %.1f $macro_area] \
    core_um2     [format %.1f $core_area] \
    util_pct     [format %.2f [expr {100.0 * $used / $core_area}]] \
    lvt          [dict get $vt_count LVT] \
    rvt          [dict get $vt_count RVT] \
    slvt         [dict get $vt_count SLVT] \
    slvt_pct     [format %.1f [expr {$cells ? 100.0 * [dict get $vt_count SLVT] / $cells : 0}]]]

  set path $build/reports/$stage.rpt
  set handle [open $path w]
  puts $handle "$block $stage"
  puts $handle ""
  dict for {name value} $figures {
    puts $handle [format "%-12s %s" $name $value]
  }
  close $handle

  set handle [open $path a]
  puts $handle "\nWorst setup paths"
  close $handle
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  set handle [open $path a]
  puts $handle "\nWorst hold path"
  close $handle
  report_checks -path_delay min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_endpoint_slack $build/reports/$stage.endpoints.rpt

  puts "$stage: WNS $wns ps, TNS $tns ps, utilization [dict get $figures util_pct]%,\
    $cells cells, SLVT [dict get $figures slvt_pct]%"
  return $figures
}

# Every constrained endpoint, worst first, so that the correlation reads
# the loss of each end exactly, also of ends that only enter the worst
# after extraction.
proc report_endpoint_slack {path} {
  set handle [open $path w]
  puts $handle [format "%10s  %-60s %s" slack endpoint startpoint]
  set count [llength [sta::endpoints]]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] {
    puts $handle [format "%10.1f  %-60s %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
  close $handle
}

# Writes a PNG of the cells and macros, without the supply nets. The image
# is drawn off screen, so the job needs QT_QPA_PLATFORM=offscreen.
proc save_layout_image {path} {
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $path]
}

# Repeater spacing (um) of a block that sets one, else the tool's own
proc wire_length_option {} {
  global max_wire_length
  if {[info exists max_wire_length] && $max_wire_length > 0} {
    return [list -max_wire_length $max_wire_length]
  }
  return {}
}
