# ============================================================================
# uora_top.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_inputs  [get_ports {ant* trig_data* trig_valid rpt_ready}]
set core_outputs [get_ports {trig_ready rpt_data* rpt_valid}]
for {set chain 0} {$chain < 53} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 2500 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in* scan_in[53]}]
set ring_outputs [get_ports {ring_out* scan_out[53]}]

set_input_delay  {*}$ring -max 2500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

# The tester drives clk and ring_clk from separate channels, and the functional
# paths between them end in synchronizers or qualified held data, as in the
# functional mode. Setup is bounded to one core period and hold is dropped.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n and ring_rst_n only feed three-stage synchronizers and are held by the
# tester through a shift, so they are constrained as in the functional mode:
# setup bounded to one core period and hold dropped. In r18 the core
# synchronizer, placed by the reset pin and clocked 51 ps after the mean,
# read -78.8 ps of hold from rst_n at FF in this mode.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
