# Andijan-LSU parasitics of one corner

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_DB)
set_thread_count $::env(VIEWS_THREADS)
set handoff_dir $::env(HANDOFF_DIR)

# Remove the corner's old file first, because write_spef leaves an old file in place when nothing was extracted
set spef $handoff_dir/andijan_lsu_$corner.spef
file delete -force $spef

# Extract the routed wires. The kit has one set of extraction rules, so the wire RC is the same at both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "views: no parasitics extracted at $corner"
    exit 1
}
puts "views: wrote andijan_lsu_$corner.spef, [file size $spef] bytes"
