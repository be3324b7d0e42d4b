# ============================================================================
# uora_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1176  [get_ports clk]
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

# Scan shift is off and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Antenna feeds from the FFT
set feeds [get_ports ant*]
set_input_delay  {*}$core -max 530 $feeds
set_input_delay  {*}$core -min 0   $feeds

# Trigger descriptor and unit report to the MAC
set mac_inputs  [get_ports {trig_data* trig_valid rpt_ready}]
set mac_outputs [get_ports {trig_ready rpt_data* rpt_valid}]
set_input_delay  {*}$core -max 590 $mac_inputs
set_input_delay  {*}$core -min 0   $mac_inputs
set_output_delay {*}$core -max 590 $mac_outputs
set_output_delay {*}$core -min 0   $mac_outputs

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 52 are clocked by clk and chain 53 holds the ring registers
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 53} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in  [get_ports {scan_in[53]}]
set ring_scan_out [get_ports {scan_out[53]}]

set_input_delay  {*}$core -max 588  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 588  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$ring -max 5000 $ring_scan_in
set_input_delay  {*}$ring -min 0    $ring_scan_in
set_output_delay {*}$ring -max 5000 $ring_scan_out
set_output_delay {*}$ring -min 0    $ring_scan_out

# Setup from and to the scan ports is cut in this mode and timed in shift.
# With scan_en held at 0 no flop loads SI, although the kit's SDFH keeps an
# SI setup arc that case analysis leaves in place. make scan-port-proof
# proves on the final netlists that no register or output then depends on
# scan_in, and that the partitions' scan_out reach only scan_out, which the
# interface specification has read only in shift. Hold stays timed, as in
# shift, because the flow repairs hold in this mode only. The maximum delays
# keep the ports' budgets and bind nothing here.
set_false_path -setup -from [concat $core_scan_in $ring_scan_in]
set_false_path -setup -to   [concat $core_scan_out $ring_scan_out]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n and ring_rst_n have no phase relation to their clocks and only feed
# three-stage synchronizers. The input delays above only make them startpoints.
# Their setup is bounded to one core period and their hold check is dropped.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every path between them ends in a request
# or acknowledge synchronizer or in held data that a synchronized request
# qualifies, so the setup is bounded to one core period and hold is dropped.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
