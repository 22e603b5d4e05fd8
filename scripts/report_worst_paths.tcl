#!/bin/sh
# Worst paths of one corner and mode \
exec openroad -exit -no_init -threads 4 "$0"

# Setup at SS or hold at FF, with only that corner's libraries loaded, on the final database and its extracted
# parasitics. Usage: REPORT_CORNER=ss|ff REPORT_MODE=func|shift [REPORT_DB=...] [REPORT_SPEF=...] report_worst_paths.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $root/build/andijan_lsu/6_final.odb
set spef $root/build/andijan_lsu/6_final.spef
if {[info exists ::env(REPORT_DB)]} { set database $::env(REPORT_DB) }
if {[info exists ::env(REPORT_SPEF)]} { set spef $::env(REPORT_SPEF) }
# Read the libraries that the final stage times with, whose clock gates pass the clock in the shift mode
set lib_dir $root/build/andijan_lsu/timing_kit/lib/NLDM

proc fail {message} {
    puts "worst_paths: $message"
    puts "worst_paths: FAIL"
    exit 1
}

foreach path [list $database $spef $root/flow/sdc/$mode.sdc $lib_dir] {
    if {![file readable $path]} { fail "cannot read $path" }
}
if {![dict exists {ss SS ff FF} $corner]} { fail "corner '$corner' is neither ss nor ff" }
set kit_corner [dict get {ss SS ff FF} $corner]

# Read one corner's cells and the two macros
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Read the design, its parasitics and the mode's constraints
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# Report the three worst endpoints and their full paths
set delay [dict get {ss max ff min} $corner]
puts "worst_paths: $mode at $corner, [dict get {max setup min hold} $delay], $database"
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1
report_worst_slack -$delay -digits 2

# Report the TC path, from the tag RAM to the data banks, at SS
if {$corner eq "ss" && $mode eq "func"} {
    set tag_ram [get_cells u_tags.u_tag_ram.u_macro]
    set banks [get_cells {u_data.g_bank*.u_macro}]
    if {[llength $tag_ram] != 1 || [llength $banks] != 8} { fail "cannot find the tag RAM and the eight bank RAMs" }
    puts "worst_paths: TC path, tag RAM to banks"
    report_checks -path_delay max -from $tag_ram -to $banks -format end
    report_checks -path_delay max -from $tag_ram -to $banks -fields {fanout cap slew} -digits 1
}

# Report the RAM clock gates' enable paths at SS, which are captured at the gates' earlier clock
if {$corner eq "ss" && $mode eq "func"} {
    set enables [get_pins -quiet {*.u_gate.u_icg/ENA}]
    if {[llength $enables] != 9} { fail "found [llength $enables] RAM clock gate enables, expected 9" }
    puts "worst_paths: RAM clock gate enables"
    report_checks -path_delay max -to $enables -group_path_count 9 -endpoint_path_count 1 -format end
    report_checks -path_delay max -to $enables -fields {fanout cap slew} -digits 1
}
