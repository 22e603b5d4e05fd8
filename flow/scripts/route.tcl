# Andijan-LSU detailed routing

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] design_setup.tcl]
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the global guides, with M1 for pin access only
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 10 -verbose 1

# Repair antennas and route the changed nets again
if {[check_antennas -report_file $report_dir/route_antennas.txt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $report_dir/route_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    check_antennas -report_file $report_dir/route_antennas.txt
}
write_db $::env(RESULT_DIR)/5_2_route.odb

# Count the router's markers and unrouted nets
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $markers violations in the router's last report"
if {![design_is_routed]} { puts "route: some nets are not routed" }
report_design_area
