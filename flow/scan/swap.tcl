# ============================================================================
# swap.tcl
# Replaces every flop by its scan twin
# ============================================================================

# Runs on the floorplanned block, after flow/lib/tech.tcl has set ::tech.
# swapMaster refuses a master with more pins (ODB-0045), so each DFFHQN is
# rebuilt as the SDFH of the same drive and Vt under the same name, with SE
# on scan_en. SI stays open until the stitch.

set block   [ord::get_db_block]
set db      [ord::get_db]
set twins   [dict create]
foreach {flop scan} $::tech(scan_pairs) {
  dict set twins $flop [$db findMaster $scan]
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }

  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins   [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $twins $master] $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  $scan setOrient $orient
  $scan setOrigin {*}$origin
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  dict incr swapped $master
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}

dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
}
