# ============================================================================
# check.tcl
# SAT check of the RU table against its mutant
# ============================================================================

yosys -import

set rtl_dir  $::env(RTL_DIR)
set mutant   $::env(MUTANT)
set property $::env(PROPERTY)

read_slang $rtl_dir/uora_pkg.sv $rtl_dir/top_ru_table.sv $mutant \
  tests/formal/mutant28/top_ru_table_pair.sv --top top_ru_table_pair
prep -top top_ru_table_pair
flatten
opt -full

# ru is a free input, so one SAT call covers all 128 indices.
sat -prove $property 1 -show-inputs
