# ============================================================================
# check_place.tcl
# Placed database against the flow's entry rules
# ============================================================================

source flow/lib/physical.tcl

set database  [env_or DATABASE ""]
set check_dir [env_or CHECK_DIR build/checks]
set flow_logs [env_or FLOW_LOGS ""]
file mkdir $check_dir

set failures {}

proc fail {what detail} {
  global failures
  lappend failures $what
  puts "FAIL $what: $detail"
}

proc pass {what detail} {
  puts "PASS $what: $detail"
}

# Lines of a log that report a constraint or object that matched nothing.
proc unmatched_lines {path} {
  set found {}
  set log [open $path]
  while {[gets $log line] >= 0} {
    if {[regexp {\[WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)} $line]} {
      lappend found $line
    }
  }
  close $log
  return $found
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

if {$database eq "" || ![file exists $database]} {
  puts "FAIL database: no placed database '$database'"
  exit 1
}

# open_block reads a database from the block's build folder.
set ::env(BUILD_DIR) [file dirname $database]
set read_log $check_dir/[env_or BLOCK block].read.log
tee -quiet -file $read_log [list open_block [file tail $database]]

set unmatched [unmatched_lines $read_log]
foreach path $flow_logs {
  if {![file exists $path]} {
    fail logs "no flow log $path"
    continue
  }
  lappend unmatched {*}[unmatched_lines $path]
}
if {[llength $unmatched] > 0} {
  fail sdc "[llength $unmatched] constraints match nothing"
  foreach line [lrange $unmatched 0 19] {
    puts "     $line"
  }
} else {
  pass sdc "every constraint matches, in this session and in [llength $flow_logs] flow logs"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_log $check_dir/$block.check_setup.log
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_log

set setup_text [read [set handle [open $setup_log]]]
close $handle
set problems {}
foreach {line count what} [regexp -all -inline {There (?:are|is) ([0-9]+) ([^.\n]+)\.} $setup_text] {
  lappend problems "$count $what"
}
if {[llength $problems] > 0} {
  fail constrained [join $problems ", "]
  puts [join [lrange [split $setup_text "\n"] 0 20] "\n     "]
} else {
  pass constrained "no unconstrained endpoint or unclocked register"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set db_block [ord::get_db_block]
set core     [$db_block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend problems "check_placement: $message"
}
if {[llength $problems] > 0} {
  fail macros "[llength $problems] problems"
  foreach line [lrange $problems 0 19] {
    puts "     $line"
  }
} else {
  pass macros "[llength $macros] macros inside the core, on the grid and apart, and placement legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set problems {}
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net grid: $message"
  }
}
if {[llength $problems] > 0} {
  fail supplies "[llength $problems] supply pins or grids unconnected"
  foreach line [lrange $problems 0 19] {
    puts "     $line"
  }
} else {
  pass supplies "every supply pin is on its net, and both grids are whole"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "check_place $block: [llength $failures] failing"
if {[llength $failures] > 0} {
  exit 1
}
