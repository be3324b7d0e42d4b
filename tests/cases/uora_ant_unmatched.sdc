# Partition constraints that are deliberately wrong: one input delay names a
# port that does not exist, and the outputs have no delay at all.
# check_place.tcl must fail its sdc and constrained checks on this file.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay 580 -clock clk [get_ports {smp_* tone_* cmd_* cor_* cfg_* rst_n scan_*}]
set_input_delay 580 -clock clk [get_ports no_such_port]
