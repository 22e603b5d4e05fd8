# Andijan-LSU global routing

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] design_setup.tcl]
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# Route signals on M2 to M7 and the clock on M4 to M7. M1 holds the rails and the cell pins, and M8 and M9 the
# supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve capacity on each layer for the detailed router
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and stop on any overflow
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Repair slew and capacitance on the routed parasitics, with 20% in hand. The extracted wires of a routed run came out
# up to 7% slower than this estimate on long high-fanout nets.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

# Repair setup at SS, then hold at FF with the global-route margin
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent 20
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

# Repair antennas where the technology's rules find any
estimate_parasitics -global_routing
if {[check_antennas -report_file $report_dir/grt_antennas.txt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
}

# Tie the supply pins of the repair buffers and diodes to the grid
global_connect
write_db $::env(RESULT_DIR)/5_1_grt.odb

# Report timing on the routed estimate, area and the clock skew
report_tns > $report_dir/grt_tns.txt
report_worst_slack -max >> $report_dir/grt_tns.txt
report_worst_slack -min >> $report_dir/grt_tns.txt
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/grt_groups.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report_dir/grt_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/grt_hold_paths.txt
report_clock_skew -setup -digits 1 > $report_dir/grt_skew.txt
set handle [open $report_dir/grt_area.txt w]
puts $handle [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $handle
puts [read [set handle [open $report_dir/grt_tns.txt]]][close $handle]
puts [read [set handle [open $report_dir/grt_area.txt]]][close $handle]
