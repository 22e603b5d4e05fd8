# Andijan-LSU timing ECO on the routed database
# Repairs every endpoint whose extracted slack lies below its margin: setup at SS below ECO_SETUP_MARGIN_PS, hold at
# FF below ECO_HOLD_MARGIN_PS, and any slew or capacitance violation. With nothing below a margin it writes the routed
# database unchanged, so the stage can run again on the same input and gives the same output.

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_2_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] design_setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the routed wires' parasitics, extracted in a session of their own, into each corner by name
set spef $::env(RESULT_DIR)/5_3_eco_in.spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Count the endpoints whose worst slack of one kind lies below a margin
proc endpoints_below {path_delay margin file} {
    report_checks -path_delay $path_delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
        -format end > $file
    set handle [open $file]
    set count 0
    foreach line [split [read $handle] \n] {
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} { incr count }
    }
    close $handle
    return $count
}

# Judge the routed timing and slew against the margins
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set setup_count [endpoints_below max $setup_margin $report_dir/eco_setup_below_margin.txt]
set hold_count [endpoints_below min $hold_margin $report_dir/eco_hold_below_margin.txt]
puts [format "eco: margins setup %s ps at SS, hold %s ps at FF" $setup_margin $hold_margin]
puts [format "eco: routed setup %.2f ps (%d endpoints below margin), hold %.2f ps (%d below margin), %d slew and %d capacitance violations" \
    $setup_before $setup_count $hold_before $hold_count $slew_before $cap_before]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_hold_before.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_setup_before.txt

# Keep the routed database as it is when nothing lies below a margin
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $slew_before == 0 && $cap_before == 0} {
    puts "eco: nothing to repair"
    write_db $::env(RESULT_DIR)/5_3_eco.odb
    exit
}

# Remember every instance and its master, so that new and resized cells can be found afterwards
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup at SS and hold at FF, on the extracted parasitics. Hold repair keeps every
# setup slack above the setup margin, so a hold endpoint that it leaves below its margin is limited by setup.
global_route -start_incremental
if {$slew_before > 0 || $cap_before > 0} {
    repair_design -slew_margin 20 -cap_margin 20
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
unset_dont_use $delay_cells
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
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

# Take the wires off a net, so that it is routed again
proc reroute_net {net rerouted_name} {
    upvar $rerouted_name rerouted
    if {$net eq "NULL" || [$net isSpecial]} return
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Take the wires off every net of a changed cell
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        reroute_net [$iterm getNet] rerouted
    }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

# Route the changed nets. The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched, next to a new cell: take that net's wires off too and route again, up to four times. After that, take
# every signal wire off and route the whole block again on the kept guides.
proc eco_detailed_route {} {
    set ::eco_route_status [catch {
        detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    } ::eco_route_error]
}

proc eco_route {attempt} {
    set log $::env(REPORT_DIR)/eco_route_$attempt.log
    tee -file $log eco_detailed_route
    if {$::eco_route_status == 0} { return {} }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
        error "eco: detailed route stopped with $::eco_route_error, not on a pin without access"
    }
    set names {}
    foreach {match pin} $pins { lappend names $pin }
    return $names
}

set routed 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set pins [eco_route $attempt]
    if {[llength $pins] == 0} {
        set routed 1
        break
    }
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
        puts "eco: route attempt $attempt stopped at pin $pin without access; its cell's nets are routed again"
        foreach iterm [$inst getITerms] {
            reroute_net [$iterm getNet] rerouted
        }
    }
}
if {!$routed} {
    puts "eco: four incremental routes stopped; every signal wire is taken off and the block routed on its guides"
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    if {[llength [eco_route full]] > 0} { error "eco: the full route on the kept guides stopped too" }
}
puts "eco: [dict size $rerouted] nets routed again"

# Repair any antenna on the routed nets
if {[check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {
    repair_antennas -iterations 3
    if {[llength [eco_route antenna]] > 0} { error "eco: the route after antenna repair stopped" }
    check_antennas -report_file $report_dir/eco_antennas.txt
}
global_connect
write_db $::env(RESULT_DIR)/5_3_eco.odb

# Count the router's markers
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set handle [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $markers violations in the router's last report"
if {![design_is_routed]} { puts "eco: some nets are not routed" }

# Judge the result on fresh parasitics, after the database is written
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULT_DIR)/5_3_eco_out.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set setup_count [endpoints_below max $setup_margin $report_dir/eco_setup_below_margin_after.txt]
set hold_count [endpoints_below min $hold_margin $report_dir/eco_hold_below_margin_after.txt]
puts [format "eco: after repair setup %.2f ps (%d endpoints below margin), hold %.2f ps (%d below margin), %d slew and %d capacitance violations" \
    [sta::worst_slack -max] $setup_count [sta::worst_slack -min] $hold_count [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_hold_after.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_setup_after.txt
