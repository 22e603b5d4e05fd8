# Andijan-LSU timing ECO on the routed database

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_2_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] design_setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the routed wires' parasitics, extracted in a session of their own, into each corner by name
set spef $::env(RESULT_DIR)/5_3_eco_in.spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Judge the routed timing and slew
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "eco: routed setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" $setup_before $hold_before \
    $slew_before $cap_before]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_hold_before.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_setup_before.txt

# Keep the routed database as it is when nothing fails
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0} {
    puts "eco: nothing to repair"
    write_db $::env(RESULT_DIR)/5_3_eco.odb
    exit
}

# Remember every instance and its master, so that new and resized cells can be found afterwards
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then hold at FF and setup at SS, on the extracted parasitics
global_route -start_incremental
if {$slew_before > 0 || $cap_before > 0} {
    repair_design -slew_margin 20 -cap_margin 20
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -repair_tns 100
}
set_dont_use $delay_cells

# Find the new and resized cells, and lock every other cell while the new ones are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Take the wires off every net of a changed cell, so that those nets are routed again
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Route the changed nets and repair any antenna on them
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
if {[check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    check_antennas -report_file $report_dir/eco_antennas.txt
}
global_connect
write_db $::env(RESULT_DIR)/5_3_eco.odb

# Judge the result on fresh parasitics, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULT_DIR)/5_3_eco_out.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
puts [format "eco: after repair setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_hold_after.txt
