# ============================================================================
# finish.tcl
# Fill, extraction and the final database and netlist
# ============================================================================

source flow/lib/physical.tcl
open_block 5_4_trim.odb
source flow/$block/setup.tcl

set ::clock_tree_built 1
read_sdc [env_or SDC constraints/$block.func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $tech(filler_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, which left 12,817
# minimum-area faults on M2 in the first final database, so the database
# and the DEF are written before it.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tech(filler_cells) $tech(tap_cell)] $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $build/6_final.spef
write_sdc -no_timestamp $build/6_final.sdc

# Extraction in the session does not annotate the timer's corners, so the
# stage's figures come from the written SPEF, read for every corner.
foreach corner $tech(corners) {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
