# ============================================================================
# views.tcl
# Abstract and timing views of a hardened block
# ============================================================================

# One corner a session, because with several corners loaded the fast view
# gets the slow corner's clock-to-output and hides hold misses at the top.

source flow/lib/physical.tcl
set block  [env_or BLOCK ""]
set build  [env_or BUILD_DIR build/$block]
set source [env_or VIEW_SOURCE 6_final]
set corner [env_or VIEW_CORNER slow]
set views  $build/views
file mkdir $views
source [env_or TECH_TCL build/tech/tech.tcl]
source flow/lib/tech.tcl

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The kit set-up holds SS and FF. The typical view, which power analysis
# reads, takes the kit's TT Liberty where it lies.
switch $corner {
  slow    { set libraries [concat {*}[lmap vt $tech(vts) {set tech(liberty,SS,$vt)}]] }
  fast    { set libraries [concat {*}[lmap vt $tech(vts) {set tech(liberty,FF,$vt)}]] }
  typical {
    set libraries {}
    foreach vt $tech(vts) {
      foreach kind {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $tech(platform)/lib/NLDM/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib*]]
        if {[llength $found] == 0} {
          error "no TT Liberty for $kind $vt"
        }
        lappend libraries [lindex $found end]
      }
    }
  }
  default { error "unknown corner $corner" }
}

read_db $build/$source.odb
define_corners $corner
foreach lib $libraries {
  read_liberty $lib
}
foreach macro $tech(macros) {
  read_liberty $tech(macro_lib,$macro)
}
# A level that holds hardened blocks reads their views of the same corner.
foreach lib [env_or VIEW_LIBS ""] {
  if {![file exists $lib]} {
    error "missing view $lib"
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc,
# so its lines are dropped from a copy of the functional constraints.
set sdc [env_or SDC constraints/$block.func.sdc]
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
  error "$sdc sets no driving cell, so the copy would equal it"
}
set copy $views/${block}_${corner}_views.sdc
set handle [open $copy w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# The model's arcs are built at the input slews given here. For setup, the
# data pins take the kit's limit, so an arc holds for any slew that the
# level above may deliver, and the clock pin the slew of the top's tree at
# the partitions' clock pins (66 to 76 ps at SS in r11). In r11 the arcs,
# built at zero slew, hid 343 ps of the 1.1 ns slew that the top delivered
# to scan_in pins. The fast view, which times hold, keeps zero slew.
set data_slew  320.0
set clock_slew 76.0
set clock_names {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_names [get_full_name $clock_source]
  }
}
if {$corner ne "fast"} {
  set_input_transition $data_slew [all_inputs]
  set_input_transition $clock_slew [get_ports $clock_names]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  tech_set_rc
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib

# Every data input gets the kit's slew limit, which the model leaves out,
# so that the level above repairs and checks the wires it drives into the
# block.
set handle [open $views/${block}_$corner.lib]
set model [read $handle]
close $handle
set limited 0
set current ""
set supply_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_names [$net getName]
  }
}
set edited {}
foreach line [split $model \n] {
  lappend edited $line
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin_name]} {
    set current $pin_name
    set pin_indent $indent
  } elseif {[regexp {^\s*direction : input;$} $line] && $current ni $clock_names
      && $current ni $supply_names} {
    lappend edited "$pin_indent  max_transition : $data_slew;"
    incr limited
  }
}
if {$limited == 0} {
  error "no input pin found in $views/${block}_$corner.lib"
}
set handle [open $views/${block}_$corner.lib w]
puts -nonewline $handle [join $edited \n]
close $handle

# The mean clock arrival at the block's registers (ps), from which its port
# budgets count. The top's clock tree clocks the registers beside the block
# that much after the block's clock pin.
set handle [open $views/${block}_$corner.latency w]
foreach clock [all_clocks] {
  puts $handle "[get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]"
}
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
puts "views: $block $corner from $source, slew limit on $limited input pins"
