# Andijan-LSU incremental route after the timing ECO

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the wires off a net, so that it is routed again
proc reroute_net {net rerouted_name} {
    upvar $rerouted_name rerouted
    if {$net eq "NULL" || [$net isSpecial]} return
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Collect the nets that the repair sessions took the wires off
set rerouted [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] \n] {
    reroute_net [$block findNet $name] rerouted
}
close $handle
puts "eco: [dict size $rerouted] nets to route again"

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

# Count the router's markers
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set handle [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $markers violations in the router's last report"

# Stop on any unrouted net. The database is kept under another name for a look, so that make never takes it for the
# stage's result.
if {![design_is_routed -verbose]} {
    write_db $::env(RESULT_DIR)/5_3_eco_unrouted.odb
    puts "eco: some nets are not routed, database kept as 5_3_eco_unrouted.odb"
    exit 1
}
write_db $::env(ECO_DB_OUT)
