# Andijan-LSU timing ECO at one corner

# Accept the pins that an earlier session moved to a new net, which the routed parasitics still list under the old one
suppress_message STA 1651
source [file join [file dirname [info script]] corner_timing.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set step $::env(ECO_STEP)
set repair $::env(ECO_REPAIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# Judge setup, slew and capacitance at SS, or hold at FF, against the margin
if {$corner eq "ss"} {
    set check setup
    set path_delay max
    set margin $::env(ECO_SETUP_MARGIN_PS)
    set slew_count [sta::max_slew_violation_count]
    set cap_count [sta::max_capacitance_violation_count]
} else {
    set check hold
    set path_delay min
    set margin $::env(ECO_HOLD_MARGIN_PS)
    set slew_count 0
    set cap_count 0
}
set worst [sta::worst_slack -$path_delay]
set below [endpoints_below $path_delay $margin $report_dir/eco_${step}_below_margin.txt]
report_checks -path_delay $path_delay -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/eco_${step}_paths.txt
set line [format "eco: %s %s at %s, %s %.2f ps, %d endpoints below %s ps" $step $mode $corner $check $worst $below $margin]
if {$corner eq "ss"} { append line ", $slew_count slew and $cap_count capacitance violations" }
puts $line
if {!$repair || ($below == 0 && $slew_count == 0 && $cap_count == 0)} { exit }

# Remember every instance with its master and the signal net on each pin, so that the changes can be found afterwards
proc instance_nets {inst} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$net getName] }
    }
    return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [instance_nets $inst]]
}

# Repair on the extracted parasitics. New nets carry none until the incremental route gives them wires.
global_route -start_incremental
if {$corner eq "ss"} {
    if {$slew_count > 0 || $cap_count > 0} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    if {$below > 0} {
        repair_timing -setup -setup_margin $margin -repair_tns 100
    }
} else {
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 5
    set_dont_use $delay_cells
}

# Find the new and resized cells, the nets that moved between pins, and the nets of removed cells. Lock every other
# cell while the new ones are legalized.
set changed {}
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [instance_nets $inst]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        foreach net [dict values $nets] { dict set rerouted $net 1 }
    } else {
        set old [lindex [dict get $before $name] 1]
        foreach pin [lsort -unique [concat [dict keys $old] [dict keys $nets]]] {
            set was ""
            set now ""
            if {[dict exists $old $pin]} { set was [dict get $old $pin] }
            if {[dict exists $nets $pin]} { set now [dict get $nets $pin] }
            if {$was eq $now} continue
            foreach net [list $was $now] {
                if {$net ne ""} { dict set rerouted $net 1 }
            }
        }
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    dict unset before $name
}
dict for {name entry} $before {
    foreach net [dict values [lindex $entry 1]] { dict set rerouted $net 1 }
}
puts "eco: $step: [llength $changed] new or resized cells, [dict size $before] removed"
if {[dict size $rerouted] == 0} {
    puts "eco: $step: nothing changed"
    exit
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Take the wires off those nets, so that they are routed again
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset rerouted $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_${step}_congestion.rpt
global_connect

# Keep the list of nets to route, across sessions
set handle [open $::env(ECO_NETS) a]
foreach name [dict keys $rerouted] { puts $handle $name }
close $handle

# Judge again on the same parasitics, and write the database, which only a repair changes
set worst [sta::worst_slack -$path_delay]
set below [endpoints_below $path_delay $margin $report_dir/eco_${step}_below_margin_after.txt]
puts [format "eco: %s after repair %s %.2f ps, %d endpoints below %s ps, %d nets to route" \
    $step $check $worst $below $margin [dict size $rerouted]]
write_db $::env(ECO_DB_OUT)
