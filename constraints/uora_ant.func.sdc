# ============================================================================
# uora_ant.func.sdc
# Antenna partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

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
# Spine interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Feeds, commands, corrections, configuration and reset from spine registers
set spine_inputs [get_ports {smp_* tone_* cmd_* cor_* cfg_* rst_n}]
set_input_delay  {*}$core -max 580 $spine_inputs
set_input_delay  {*}$core -min 0   $spine_inputs

# Sum beats into the column combine adder
set_output_delay {*}$core -max 790 [get_ports sum_*]
set_output_delay {*}$core -min 0   [get_ports sum_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 790 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 790 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# Setup from and to the scan ports is cut in this mode and timed in shift.
# With scan_en held at 0 no flop loads SI, although the kit's SDFH keeps an
# SI setup arc that case analysis leaves in place, and the top reads scan_out
# only into its own scan_out. make scan-port-proof proves both on the final
# netlists. Hold stays timed, as in shift, because the flow repairs hold in
# this mode only. The maximum delays keep the ports' budgets and bind
# nothing here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
