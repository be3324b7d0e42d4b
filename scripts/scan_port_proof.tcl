# ============================================================================
# scan_port_proof.tcl
# Scan inputs reach no state with scan_en low
# ============================================================================

yosys -import

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist   $::env(NETLIST)
set top       $::env(TOP)
set work      $::env(WORK)
set liberty   $::env(LIBERTY)
set macros    [env_or MACROS ""]
set abstracts [env_or ABSTRACTS ""]
set cut       $::env(CUT)
set ignored   [env_or IGNORED ""]
set enables   [env_or ENABLES ""]
file mkdir $work

# Wires of a module whose names match a pattern, with their widths
proc wires_matching {module pattern} {
  global work
  set dump $work/wires.txt
  tee -q -o $dump dump $module/w:$pattern
  set handle [open $dump]
  set text [read $handle]
  close $handle
  set found {}
  foreach {line width name} [regexp -all -inline -line {^\s*wire (?:width ([0-9]+) )?.*?\\(\S+)$} $text] {
    lappend found $name [expr {$width eq "" ? 1 : $width}]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Every cell is first read as a black box, then replaced by its Liberty
# function where it has one. The clock gates have none and stay black
# boxes, like the macros.
foreach lib [concat $liberty $macros] {
  read_liberty -lib -ignore_miss_dir $lib
}
foreach lib $liberty {
  read_liberty -overwrite -ignore_miss_func -ignore_miss_dir $lib
}
foreach path $abstracts {
  read_verilog -lib $path
}

# ----------------------------------------------------------------------------
# Two copies of the netlist
# ----------------------------------------------------------------------------

read_verilog $netlist
yosys rename $top gold
read_verilog $netlist
yosys rename $top gate

# Taps, decaps and fillers carry no logic
delete {t:TAPCELL_*} {t:DECAP*} {t:FILLER*}
hierarchy -check
flatten gold gate

# Each flop is cut into a free present state and a next state that is
# compared, and each black box into free outputs and compared inputs.
expose -dff -evert-dff gold gate
expose -evert {gold/c:*} {gold/t:$*} %d {gate/c:*} {gate/t:$*} %d %u
opt_clean gold gate

# ----------------------------------------------------------------------------
# Copy with the cut inputs tied low
# ----------------------------------------------------------------------------

set tied 0
foreach pattern $cut {
  foreach {name width} [wires_matching gate $pattern] {
    yosys cd gate
    yosys rename $name ${name}_tied
    delete -port w:${name}_tied
    connect -nounset -set ${name}_tied "${width}'b0"
    add -input $name $width
    yosys cd
    incr tied $width
  }
}
if {$tied == 0} {
  error "scan port proof: nothing in $top matches '$cut'"
}

foreach pattern $ignored {
  foreach module {gold gate} {
    delete -output $module/w:$pattern
  }
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Every compared signal of the copy equals the original's for every value of
# the cut inputs, every present state and every other input.
miter -equiv -flatten -make_outputs gold gate miter
set compared [llength [wires_matching miter gold_*]]
if {$compared == 0} {
  error "scan port proof: $top leaves nothing to compare"
}
opt -fast miter
set log $work/miter_sat.log
tee -q -o $log sat -prove trigger 0 -set in_scan_en 0 -show-outputs miter
set handle [open $log]
set text [read $handle]
close $handle

if {[string first "SAT proof finished - no model found: SUCCESS" $text] < 0} {
  set values [dict create]
  foreach {line side name value} [regexp -all -inline -line {^\s*\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$} $text] {
    dict set values $name $side $value
  }
  set differing {}
  dict for {name sides} $values {
    if {[dict size $sides] == 2 && [dict get $sides gold] ne [dict get $sides gate]} {
      lappend differing $name
    }
  }
  if {[llength $differing] == 0} {
    error "scan port proof: $top not proved and no differing signal found, see $log"
  }
  puts "FAIL $top: with scan_en low, [llength $differing] signals differ in a counterexample through $cut:"
  foreach name [lrange [lsort $differing] 0 19] {
    puts "  $name"
  }
  error "scan port proof failed for $top"
}
puts "PROVED $top: with scan_en low, none of $compared compared signals (next states, outputs, macro inputs) depends on the $tied bits of $cut"

# The enables of the blocks below must be low whenever scan_en is.
foreach pattern $enables {
  set names [wires_matching gold $pattern]
  if {[llength $names] == 0} {
    error "scan port proof: nothing in $top matches '$pattern'"
  }
  foreach {name width} $names {
    set log $work/enable_sat.log
    tee -q -o $log sat -prove $name 0 -set scan_en 0 gold
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[string first "SAT proof finished - no model found: SUCCESS" $text] < 0} {
      error "scan port proof: $name can be high with scan_en low"
    }
  }
  puts "PROVED $top: every $pattern is low with scan_en low"
}
