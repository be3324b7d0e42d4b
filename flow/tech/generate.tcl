# ============================================================================
# generate.tcl
# Writes the ASAP7 technology set-up from the kit
# ============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(TECH_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

file mkdir $out/lib

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing kit file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------------

set vts        {LVT RVT SLVT}
set vt_tag     [dict create LVT L RVT R SLVT SL]
set primary_vt LVT
set corners    {SS FF}
set groups     {AO INVBUF OA SIMPLE SEQ}
set macros     {fakeram_256x64 fakeram7_128x64}

set route_bottom       M2
set route_clock_bottom M4
set route_top          [dict create uora_ant M6 uora_top M7]
set power_only         {M8 M9}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set tech_lef [require_file $lef_dir/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs [require_file $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef]
}
set cell_gds {}
foreach vt $vts {
  lappend cell_gds [require_file $platform/gds/asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds]
}
set klayout_tech [require_file $platform/KLayout/asap7.lyt]

set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  lappend macro_lefs [require_file $lef_dir/$macro.lef]
  lappend macro_libs [require_file $lib_dir/$macro.lib]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db  [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [$master getType]
  }
}

# ----------------------------------------------------------------------------
# Liberty by corner and Vt
# ----------------------------------------------------------------------------

# The kit ships two identical FF views of SIMPLE RVT, and the first by name
# is used. Compressed views are expanded under build/, so that every tool
# reads the same plain files.
set kit_files [concat $tech_lef $cell_lefs $cell_gds $klayout_tech $macro_lefs $macro_libs]
set liberty [dict create]
foreach corner $corners {
  foreach vt $vts {
    set files {}
    foreach group $groups {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt $corner Liberty in $lib_dir"
      }
      set source [lindex $found 0]
      lappend kit_files $source
      if {[file extension $source] eq ".gz"} {
        set copy $out/lib/[file rootname [file tail $source]]
        exec gzip -dc $source > $copy
        lappend files $copy
      } else {
        lappend files $source
      }
    }
    dict set liberty $corner $vt $files
  }
}

# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------

set tech        [$db getTech]
set layer_names {}
set layer_rows  {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "Pad"} {
    continue
  }
  set name [$layer getName]
  lappend layer_names $name
  lappend layer_rows [list $name [$layer getRoutingLevel] [$layer getDirection] \
    [expr {[$layer getPitch] / $dbu}] [expr {[$layer getWidth] / $dbu}] \
    [expr {[$layer getSpacing] / $dbu}]]
}
if {$layer_names ne {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
  error "unexpected routing layers: $layer_names"
}

set via_rows {}
foreach via [$tech getVias] {
  set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
  set metals [lsort -unique [lsearch -all -inline -regexp $layers {^M[0-9]$}]]
  set cut    [lsearch -inline -regexp $layers {^V[0-9]$}]
  if {[llength $metals] == 2} {
    lappend via_rows [list [$via getName] $cut {*}$metals]
  }
}

# ----------------------------------------------------------------------------
# Parasitics per layer
# ----------------------------------------------------------------------------

# The platform's correlated values cover M1 to M7 and the vias. M8 and M9
# take their resistance from the extraction rules, because the power grid
# analysis stops on a layer without one.
set layer_rc [dict create]
set via_rc   [dict create]
set wire_rc  [dict create]
set rc_file  [require_file $platform/setRC.tcl]
lappend kit_files $rc_file
set handle [open $rc_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> name r c]} {
    dict set layer_rc $name [list [expr {double($r)}] [expr {double($c)}]]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name r]} {
    dict set via_rc $name [expr {double($r)}]
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
    dict set wire_rc $kind [list [expr {double($r)}] [expr {double($c)}]]
  }
}
close $handle

set rules_file [require_file $platform/rcx_patterns.rules]
lappend kit_files $rules_file
set handle [open $rules_file]
set rules  [split [read $handle] \n]
close $handle
foreach level {8 9} {
  set start [lsearch -exact $rules "Metal $level RESOVER 0"]
  if {$start < 0} {
    error "no RESOVER table for metal $level in $rules_file"
  }
  set r [lindex [lindex $rules [expr {$start + 2}]] 3]
  dict set layer_rc M$level [list [expr {double($r)}] 0.0]
}
foreach name $layer_names {
  if {![dict exists $layer_rc $name]} {
    error "no resistance for $name"
  }
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

proc cells_matching {masters patterns} {
  set result {}
  foreach pattern $patterns {
    set hits [lsort [lsearch -all -inline -glob [dict keys $masters] $pattern]]
    if {[llength $hits] == 0} {
      error "pattern $pattern matches no cell of the kit"
    }
    lappend result {*}$hits
  }
  return [lsort -unique $result]
}

set tag [dict get $vt_tag $primary_vt]

# Patterns, scope and reason
set dont_use_rules {
  {{DFFHQx4_*}
   all "Q-output flop without a scan twin, because SDFH has QN only"}
  {{DFFLQx4_* DFFLQN*}
   all "falling-edge flops, which the rising-edge design must not infer"}
  {{DFFASRHQNx1_*}
   all "asynchronous set and reset, which no scan flop has"}
  {{*x1p*_ASAP7* *xp*_ASAP7*}
   all "fractional and 1.5x drives, which the platform bars for pin access"}
  {{XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
   all "the FF view has state-dependent arcs that the SS view lacks"}
  {{SDF*}
   synth "scan flops come from the scan swap after floorplan"}
  {{ICG*}
   synth "clock gates come only from the clock_gate wrapper"}
  {{DHL* DLL*}
   synth "latches come only from scan, as lockup latches"}
  {{HB*}
   synth "delay cells are kept for hold repair"}
}

# Hold delay cells stay usable after placement although the fractional-drive
# rule above would bar them.
set hold_cells [cells_matching $masters [list HB1xp67_ASAP7_75t_$tag HB2xp67_ASAP7_75t_$tag \
  HB3xp67_ASAP7_75t_$tag HB4xp67_ASAP7_75t_$tag]]
set all_hold   [cells_matching $masters {HB*}]

set dont_use       {}
set synth_dont_use {}
set reasons        {}
foreach rule $dont_use_rules {
  lassign $rule patterns scope reason
  set cells [lsearch -all -inline -not -regexp [cells_matching $masters $patterns] {^(TAPCELL|FILLER|DECAP)}]
  foreach cell $cells {
    if {$scope eq "all" && [lsearch -exact $all_hold $cell] < 0} {
      lappend dont_use $cell
    }
    lappend synth_dont_use $cell
    if {![dict exists $reasons $cell]} {
      dict set reasons $cell $reason
    }
  }
}
set dont_use       [lsort -unique $dont_use]
set synth_dont_use [lsort -unique $synth_dont_use]

set clock_buffers   [cells_matching $masters [lmap size {4 8 12 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_$tag}]]
set clock_inverters [cells_matching $masters [list CKINVDCx5p33_ASAP7_75t_$tag CKINVDCx8_ASAP7_75t_$tag \
  CKINVDCx12_ASAP7_75t_$tag CKINVDCx16_ASAP7_75t_$tag CKINVDCx20_ASAP7_75t_$tag]]
set hold_buffer     [cells_matching $masters BUFx2_ASAP7_75t_$tag]
set clock_gate      [cells_matching $masters ICGx1_ASAP7_75t_$tag]
set lockup_latch    [cells_matching $masters DLLx1_ASAP7_75t_$tag]
set tie_high        [cells_matching $masters TIEHIx1_ASAP7_75t_$tag]
set tie_low         [cells_matching $masters TIELOx1_ASAP7_75t_$tag]
set tap_cell        [cells_matching $masters TAPCELL_ASAP7_75t_$tag]
# Fill needs a filler of each Vt, because the filler must match the implant
# of its neighbours
set filler_cells {}
foreach vt $vts {
  set vtag [dict get $vt_tag $vt]
  lappend filler_cells {*}[cells_matching $masters [list FILLER_ASAP7_75t_$vtag FILLERxp5_ASAP7_75t_$vtag]]
}
set decap_cells     [cells_matching $masters [lmap size {1 2 4 6 10} {string cat DECAPx${size}_ASAP7_75t_$tag}]]

set scan_pairs {}
foreach vt $vts {
  set vtag [dict get $vt_tag $vt]
  foreach drive {1 2 3} {
    set flop DFFHQNx${drive}_ASAP7_75t_$vtag
    set scan SDFHx${drive}_ASAP7_75t_$vtag
    cells_matching $masters [list $flop $scan]
    lappend scan_pairs $flop $scan
  }
}

set tap_script [require_file $platform/openRoad/tapcell.tcl]
set handle     [open $tap_script]
set text       [read $handle]
close $handle
if {![regexp -- {-distance\s+([0-9.]+)} $text -> tap_distance]} {
  error "no tap distance in $tap_script"
}

set site {}
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {$site eq {} && [$candidate getClass] eq "CORE"} {
      set site   [$candidate getName]
      set height [expr {[$candidate getHeight] / $dbu}]
    }
  }
}

# ----------------------------------------------------------------------------
# Kit fingerprint
# ----------------------------------------------------------------------------

set kit_files [lsort -unique $kit_files]
set kit_sha1  [lindex [exec sha1sum {*}$kit_files | sha1sum] 0]

# ----------------------------------------------------------------------------
# tech.tcl
# ----------------------------------------------------------------------------

proc row {name value} {
  return [format "set %-34s %s" $name [list $value]]
}

proc wrap {name values} {
  set lines [list "set $name \{"]
  foreach value $values {
    lappend lines "  $value"
  }
  lappend lines "\}"
  return [join $lines \n]
}

set rule [string repeat = 76]
set thin [string repeat - 76]
set lines [list "# $rule" "# tech.tcl" "# Generated by flow/tech/generate.tcl from the installed kit" "# $rule" ""]

lappend lines "# $thin" "# Kit" "# $thin" ""
lappend lines [row tech(platform) $platform]
lappend lines [row tech(kit_sha1) $kit_sha1]
lappend lines [row tech(site) $site]
lappend lines [row tech(row_height) $height]
lappend lines [row tech(primary_vt) $primary_vt]
lappend lines [row tech(vts) $vts]
lappend lines [row tech(corners) $corners]
lappend lines [row tech(tracks) [require_file $platform/openRoad/make_tracks.tcl]]
lappend lines [row tech(rcx_rules) $rules_file]
lappend lines [row tech(lef) $tech_lef] ""
lappend lines [wrap tech(cell_lefs) $cell_lefs] ""
lappend lines [wrap tech(cell_gds) $cell_gds] ""
lappend lines [row tech(klayout_tech) $klayout_tech] ""

lappend lines "# $thin" "# Macros" "# $thin" ""
lappend lines [row tech(macros) $macros]
foreach macro $macros lef $macro_lefs lib $macro_libs {
  lappend lines [row tech(macro_lef,$macro) $lef]
  lappend lines [row tech(macro_lib,$macro) $lib]
}
lappend lines ""

lappend lines "# $thin" "# Liberty by corner and Vt" "# $thin" ""
foreach corner $corners {
  foreach vt $vts {
    lappend lines [wrap tech(liberty,$corner,$vt) [dict get $liberty $corner $vt]] ""
  }
}

lappend lines "# $thin" "# Routing layers" "# $thin" ""
lappend lines "# Pitch, width and spacing in um"
lappend lines [row tech(layers) $layer_names]
foreach layer_row $layer_rows {
  lassign $layer_row name level direction pitch width spacing
  lappend lines [format "set %-34s {level %d direction %-10s pitch %.3f width %.3f spacing %.3f}" \
    tech(layer,$name) $level $direction $pitch $width $spacing]
}
lappend lines ""
foreach via_row $via_rows {
  lassign $via_row name cut lower upper
  lappend lines [format "set %-34s {cut %s lower %s upper %s}" tech(via,$name) $cut $lower $upper]
}
lappend lines ""

lappend lines "# $thin" "# Routing limits by level" "# $thin" ""
lappend lines [row tech(route_bottom) $route_bottom]
lappend lines [row tech(route_clock_bottom) $route_clock_bottom]
dict for {level top} $route_top {
  lappend lines [row tech(route_top,$level) $top]
}
lappend lines [row tech(power_only_layers) $power_only]
lappend lines ""

lappend lines "# $thin" "# Parasitics, kohm and fF per um" "# $thin" ""
foreach name $layer_names {
  lassign [dict get $layer_rc $name] r c
  lappend lines [format "set %-34s {%.5e %.5e}" tech(layer_rc,$name) $r $c]
}
dict for {name r} $via_rc {
  lappend lines [format "set %-34s %.5e" tech(via_rc,$name) $r]
}
dict for {kind rc} $wire_rc {
  lappend lines [format "set %-34s {%.5e %.5e}" tech(wire_rc,$kind) {*}$rc]
}
lappend lines ""

lappend lines "# $thin" "# Cell lists" "# $thin" ""
lappend lines [row tech(clock_buffers) $clock_buffers]
lappend lines [row tech(clock_inverters) $clock_inverters]
lappend lines [row tech(clock_gate) $clock_gate]
lappend lines [row tech(hold_buffer) $hold_buffer]
lappend lines [row tech(hold_cells) $hold_cells]
lappend lines [row tech(lockup_latch) $lockup_latch]
lappend lines [row tech(tie_high) "$tie_high H"]
lappend lines [row tech(tie_low) "$tie_low L"]
lappend lines [row tech(tap_cell) $tap_cell]
lappend lines [row tech(tap_distance) $tap_distance]
lappend lines [row tech(filler_cells) $filler_cells]
lappend lines [row tech(decap_cells) $decap_cells]
lappend lines [row tech(scan_pairs) $scan_pairs] ""
lappend lines [wrap tech(dont_use) $dont_use] ""
lappend lines [wrap tech(synth_dont_use) $synth_dont_use] ""

set handle [open $out/tech.tcl w]
puts $handle [join $lines \n]
close $handle

# ----------------------------------------------------------------------------
# dont_use.txt
# ----------------------------------------------------------------------------

set handle [open $out/dont_use.txt w]
puts $handle [format "%-28s %-6s %s" cell scope reason]
foreach cell $synth_dont_use {
  set scope [expr {[lsearch -exact $dont_use $cell] >= 0 ? "all" : "synth"}]
  puts $handle [format "%-28s %-6s %s" $cell $scope [dict get $reasons $cell]]
}
close $handle

# ----------------------------------------------------------------------------
# tech.mk
# ----------------------------------------------------------------------------

set handle [open $out/tech.mk w]
puts $handle "# $rule\n# tech.mk\n# Generated by flow/tech/generate.tcl from the installed kit\n# $rule\n"
puts $handle [format "%-20s = %s" TECH_KIT_SHA1 $kit_sha1]
puts $handle [format "%-20s = %s" TECH_PRIMARY_VT $primary_vt]
puts $handle [format "%-20s = %s" TECH_LEFS [concat $tech_lef $cell_lefs $macro_lefs]]
puts $handle [format "%-20s = %s" TECH_MACRO_LIBS $macro_libs]
puts $handle [format "%-20s = %s" TECH_GDS $cell_gds]
puts $handle [format "%-20s = %s" TECH_KLAYOUT $klayout_tech]
foreach corner $corners {
  set files {}
  foreach vt $vts {
    lappend files {*}[dict get $liberty $corner $vt]
  }
  puts $handle [format "%-20s = %s" TECH_LIBERTY_$corner $files]
}
puts $handle [format "%-20s = %s" TECH_KIT_FILES $kit_files]
close $handle

puts "tech: [llength $layer_names] routing layers, [llength $via_rows] vias,\
  [llength $dont_use] cells barred, [llength $synth_dont_use] barred in synthesis"
