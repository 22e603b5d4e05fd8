# Andijan-LSU parasitics and timing model of one corner

# Load one corner only. With both loaded, the fast model would get the slow clock-to-output and hide hold
# misses at the top.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {ss SS ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner

# Read the cells of each Vt and the two macros
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(HANDOFF_DB)
set_thread_count $::env(VIEWS_THREADS)
set handoff_dir $::env(HANDOFF_DIR)

# Remove the corner's old views first, because write_spef leaves an old file in place when nothing was extracted
set spef $handoff_dir/andijan_lsu_$corner.spef
set liberty $handoff_dir/andijan_lsu_$corner.lib
file delete -force $spef $liberty

# Extract the routed wires. The kit has one set of extraction rules, so the wire RC is the same at both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "views: no parasitics extracted at $corner"
    exit 1
}
read_spef $spef

# Read the functional constraints without drivers, which the model would otherwise count into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Log the corner's worst slacks
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name andijan_lsu_$corner -cell_name andijan_lsu $liberty
if {![file exists $liberty] || [file size $liberty] == 0} {
    puts "views: no timing model written at $corner"
    exit 1
}
puts "views: wrote andijan_lsu_$corner.spef, [file size $spef] bytes"
puts "views: wrote andijan_lsu_$corner.lib, [file size $liberty] bytes"
