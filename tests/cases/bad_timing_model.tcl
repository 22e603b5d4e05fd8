# Timing model written with the input drivers

# The block's own functional SDC sets a BUFx2 on every input, the clock port included, and write_timing_model then
# counts that driver into every arc. The wrapper adds its own driver again, so the model reads later than the block.
source $::env(FLOW_ROOT)/flow/scripts/corner_libraries.tcl
read_db $::env(CASE_DB)
read_spef $::env(CASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/flow/sdc/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name andijan_lsu_$corner -cell_name andijan_lsu $::env(CASE_OUT)
puts "case: wrote [file tail $::env(CASE_OUT)] from func.sdc with its drivers"
