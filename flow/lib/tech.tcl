# ============================================================================
# tech.tcl
# Reads the generated technology set-up into OpenROAD
# ============================================================================

if {![info exists ::tech(lef)]} {
  source $::env(TECH_TCL)
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Every corner gets the same SRAM views, which are typical only.
proc tech_read_views {{corners {}}} {
  global tech
  if {$corners eq {}} {
    set corners $tech(corners)
  }

  read_lef $tech(lef)
  foreach lef $tech(cell_lefs) {
    read_lef $lef
  }
  foreach macro $tech(macros) {
    read_lef $tech(macro_lef,$macro)
  }

  define_corners {*}$corners
  foreach corner $corners {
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The block's fitted table holds set_layer_rc lines from one of its
# extracted runs, read after the kit's values, so its layers win.
proc tech_set_rc {{signal_layer {}} {clock_layer {}}} {
  global tech
  foreach layer $tech(layers) {
    lassign $tech(layer_rc,$layer) resistance capacitance
    if {$capacitance > 0} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    } else {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  foreach name [array names tech via_rc,*] {
    set_layer_rc -via [lindex [split $name ,] 1] -resistance $tech($name)
  }
  set fitted flow/$::block/layer_rc.tcl
  if {![file exists $fitted]} {
    error "no fitted layer table $fitted"
  }
  source $fitted

  if {$signal_layer eq {}} {
    set_wire_rc -signal -resistance [lindex $tech(wire_rc,signal) 0] -capacitance [lindex $tech(wire_rc,signal) 1]
  } else {
    set_wire_rc -signal -layer $signal_layer
  }
  if {$clock_layer eq {}} {
    set_wire_rc -clock -resistance [lindex $tech(wire_rc,clock) 0] -capacitance [lindex $tech(wire_rc,clock) 1]
  } else {
    set_wire_rc -clock -layer $clock_layer
  }
}

# ----------------------------------------------------------------------------
# Restrictions
# ----------------------------------------------------------------------------

proc tech_restrict {level} {
  global tech
  set_dont_use $tech(dont_use)

  set top $tech(route_top,$level)
  set_routing_layers -signal $tech(route_bottom)-$top -clock $tech(route_clock_bottom)-$top
}
