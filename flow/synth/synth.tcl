# ============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

source $::env(TECH_TCL)
set block $::env(BLOCK)
set out   $::env(OUT)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# SLVT is left to timing repair after placement, which must keep its share
# at or under 32% of the cells.
set vts        {LVT RVT}
set flop_vt    $tech(primary_vt)
set driver     $tech(hold_buffer)
set load_ff    3.9
set blackboxes [dict create uora_top {uora_ant}]
set adder_map  $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set seq_lib  [lsearch -inline -glob $tech(liberty,SS,$flop_vt) *_SEQ_*]
set map_libs {}
foreach vt $vts {
  lappend map_libs {*}$tech(liberty,SS,$vt)
}
set liberty_args  [concat {*}[lmap lib $map_libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $tech(synth_dont_use) {list -dont_use $cell}]]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

foreach lib $map_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $tech(macros) {
  read_liberty -lib $tech(macro_lib,$macro)
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# A package override is a copy under build/ with one value changed, so the
# RTL itself stays as committed.
set files $::env(RTL_FILES)
if {$::env(CYCLES_PER_TONE) ne ""} {
  set package [lindex $files 0]
  set handle  [open $package]
  set text    [read $handle]
  close $handle
  set count [regsub {(localparam\s+int\s+CYCLES_PER_TONE\s*=\s*)\d+} $text "\\1$::env(CYCLES_PER_TONE)" text]
  if {$count != 1} {
    error "CYCLES_PER_TONE not found once in $package"
  }
  set copy $out/[file tail $package]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lset files 0 $copy
}

set slang_args [list -D SYNTHESIS -D CLOCK_GATE_CELL=$tech(clock_gate) \
  --ignore-assertions --keep-hierarchy --top $block]
if {[dict exists $blackboxes $block]} {
  foreach module [dict get $blackboxes $block] {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$files flow/synth/clock_gate.v

hierarchy -check -top $block

# read_slang gives a blackboxed module its generate variables as parameters,
# which the netlist readers downstream reject, so they are removed from its
# instances.
if {[dict exists $blackboxes $block]} {
  write_rtlil $out/elaborated.il
  set handle [open $out/elaborated.il]
  set text   [read $handle]
  close $handle
  foreach module [dict get $blackboxes $block] {
    regexp "\nmodule \\\\$module\n(.*?)\nend\n" $text -> body
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $body] {
      setparam -unset $name t:$module
    }
  }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# With --keep-hierarchy, read_slang names each module after its instance
# path, and this is the last point where a path still tells which module it
# came from. The scan stitch reads the list.
set handle [open $out/synchronizers.txt w]
foreach module [split [tee -q -s result.string select -list-mod =*] \n] {
  if {[regexp "^(sync_bit|reset_sync)\\\$$block\\.(.+)\$" $module -> kind path]} {
    puts $handle "$path $kind"
  }
}
close $handle

# ----------------------------------------------------------------------------
# Kept registers
# ----------------------------------------------------------------------------

# Each column has its own broadcast and partition reset registers, placed
# beside its two partitions. Flat synthesis would merge the four equal
# copies into one that drives the whole die, so their cells are kept.
set kept_registers [dict create uora_top {top_column}]
if {[dict exists $kept_registers $block]} {
  yosys proc
  foreach module [dict get $kept_registers $block] {
    yosys setattr -set keep 1 "${module}*/t:\$dff"
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Macros are kept even where an output is unread, so that a wiring mistake
# shows up as a lint warning and not as a missing SRAM.
setattr -set keep 1 {*}[lmap macro $tech(macros) {string cat t: $macro}]

# The kit's adder cells and the generic ABC pass are skipped, so that the
# final ABC run maps every adder for delay.
synth -top $block -flatten -booth -noabc -extra-map $adder_map
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Each flop is named after its own output bit before mapping, so the netlist
# keeps the RTL's register names for equivalence.
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $driver"
puts $handle "set_load $load_ff"
close $handle

abc -script flow/synth/abc.script -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf $driver A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

set macro_args [concat {*}[lmap macro $tech(macros) {list -liberty $tech(macro_lib,$macro)}]]
tee -q -o $out/cells.rpt stat -top $block {*}$liberty_args {*}$macro_args
