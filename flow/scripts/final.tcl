# Andijan-LSU final database, netlist and extracted timing

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_3_eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] design_setup.tcl]
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# Keep the cell area before fill for the reports
set cell_area [expr {[rsz::design_area] * 1e12}]

# Fill every gap in every row, taps kept, with fillers of each Vt so that implants continue. Plain fillers only,
# since decap metal beside routed wires can break spacing.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Tie every supply pin, fillers and repair buffers included
global_connect
write_db $::env(RESULT_DIR)/6_final.odb

# Write the DEF and the netlist without taps, fillers or supply pins
write_def $::env(RESULT_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULT_DIR)/6_final.v

# Extract once, and read the parasitics into both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/6_final.spef
read_spef -corner ss $::env(RESULT_DIR)/6_final.spef
read_spef -corner ff $::env(RESULT_DIR)/6_final.spef

# Report setup at SS and hold at FF on the extracted parasitics
report_tns > $report_dir/final_tns.txt
report_worst_slack -max >> $report_dir/final_tns.txt
report_worst_slack -min >> $report_dir/final_tns.txt
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/final_groups.txt
report_checks -path_delay min -group_path_count 3 -format end >> $report_dir/final_groups.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew -setup -digits 1 > $report_dir/final_skew.txt
set handle [open $report_dir/final_area.txt w]
puts $handle [format "design area %.0f um2 before fill" $cell_area]
close $handle
puts [read [set handle [open $report_dir/final_tns.txt]]][close $handle]
puts [read [set handle [open $report_dir/final_area.txt]]][close $handle]
