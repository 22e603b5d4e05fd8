# Andijan-LSU clock tree

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/4_place.odb
source [file join [file dirname [info script]] design_setup.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set buffers $::env(CTS_BUFFERS)

# Estimate clock wires on M5, which carries the trunks. The platform's default clock wire has 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M7

# Take the RAM clock gates off the port net. The tree builder would cluster them with the registers, and each RAM
# pin would then arrive a gate delay after the registers beside it, so the gates are tapped by hand below.
set ram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ram_pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$ram_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] has no gate"
    }
    lappend ram_gates [list $gate $ram_pin]
    [$gate findITerm CLK] disconnect
}
puts "cts: [llength $ram_gates] RAM clock gates taken off the port net"

# Build the trees of clk and hclk
repair_clock_inverters
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable -repair_clock_nets

# Follow a clock net back to its port through buffers only; empty behind a clock gate
proc ungated_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# List the ungated clk nets, each with the centre of its driver and the number of registers it clocks
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set flops 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated_port $net] ne "clk"} continue
    set box [$driver getBBox]
    lappend clock_nets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flops]
}
set leaves [lsearch -all -inline -not -index 3 $clock_nets 0]
puts "cts: [llength $leaves] ungated clk leaf nets, [llength $clock_nets] ungated clk nets"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} { return $pin }
    }
    error "cts: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Hang each gate first on the nearest ungated leaf net, whose registers give the arrival that its RAM must match
set targets {}
foreach entry $ram_gates {
    lassign $entry gate ram_pin
    lassign [centre $gate] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no clk leaf net for [$gate getName]" }
    [$gate findITerm CLK] connect $best
    lappend targets $best
}

# Time the tree with the gates on the leaves
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Move each gate's clock to the tree net that brings its RAM pin closest to the registers' arrival. A net is tried
# when its driver lies within 40 um of the gate; the six whose own arrival plus the gate's delay lies nearest the
# target are tried for every gate at once, a round each, since the gates do not share a path.
set reach [expr {40 * [$block getDefUnits]}]
set trials {}
foreach entry $ram_gates leaf $targets {
    lassign $entry gate ram_pin
    set sum 0.0
    set count 0
    foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        set arrival [late_arrival $iterm]
        if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "cts: no timed register on [$leaf getName]" }
    set target [expr {$sum / $count}]
    set gate_delay [expr {[late_arrival $ram_pin] - [late_arrival [$gate findITerm CLK]]}]
    lassign [centre $gate] x y
    set ranked {}
    foreach candidate $clock_nets {
        lassign $candidate net net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
        set driver_pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_pin $iterm }
        }
        set guess [expr {[late_arrival $driver_pin] + $gate_delay}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set choices [lmap choice [lrange [lsort -real -index 0 $ranked] 0 5] {lindex $choice 1}]
    lappend trials [dict create target $target gate_delay $gate_delay in_reach [llength $ranked] choices $choices \
        best $leaf best_error ""]
}
for {set round 0} {$round < 6} {incr round} {
    foreach entry $ram_gates trial $trials {
        set net [lindex [dict get $trial choices] $round]
        if {$net eq ""} continue
        set gate_clock [[lindex $entry 0] findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $net
    }
    estimate_parasitics -placement
    set updated {}
    foreach entry $ram_gates trial $trials {
        set net [lindex [dict get $trial choices] $round]
        if {$net ne ""} {
            set error_ps [expr {abs([late_arrival [lindex $entry 1]] - [dict get $trial target])}]
            if {[dict get $trial best_error] eq "" || $error_ps < [dict get $trial best_error]} {
                dict set trial best $net
                dict set trial best_error $error_ps
            }
        }
        lappend updated $trial
    }
    set trials $updated
}

# Keep each gate on its best net and report the RAM pins against their targets
foreach entry $ram_gates trial $trials {
    set gate_clock [[lindex $entry 0] findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect [dict get $trial best]
}
estimate_parasitics -placement
set report [open $report_dir/cts_ram_gates.txt w]
foreach entry $ram_gates trial $trials {
    lassign $entry gate ram_pin
    set line [format "cts: %s on %s, RAM pin %.1f ps against the registers' %.1f ps (gate %.1f ps, %d nets in reach)" \
        [$gate getName] [[dict get $trial best] getName] [late_arrival $ram_pin] [dict get $trial target] \
        [dict get $trial gate_delay] [dict get $trial in_reach]]
    puts $line
    puts $report $line
}
close $report

# Read the constraints again with the gates tapped, so that port delays follow the mean register arrival
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/cts_skew_tree.txt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew_tree.txt
report_clock_latency -include_internal_latency -digits 1 > $report_dir/cts_latency_tree.txt
report_tns > $report_dir/cts_tree_tns.txt
report_worst_slack -max >> $report_dir/cts_tree_tns.txt
report_worst_slack -min >> $report_dir/cts_tree_tns.txt
puts [read [set handle [open $report_dir/cts_tree_tns.txt]]][close $handle]
if {[info exists ::env(CTS_STOP_AFTER_TREE)] && $::env(CTS_STOP_AFTER_TREE)} {
    write_db $::env(RESULT_DIR)/5_cts_tree.odb
    exit
}

# Repair setup at SS
repair_timing -setup -repair_tns 100

# Repair hold at FF with margin, allowing the HB delay cells that the platform bars. Each RAM input needs about
# 50 ps of hold at every corner, which BUFx2 alone reaches only in long chains.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
set_dont_use $delay_cells

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the tree and repair buffers to the grid
global_connect
write_db $::env(RESULT_DIR)/5_cts.odb

# Report setup at SS, hold at FF, skew, area and the worst paths
report_tns > $report_dir/cts_tns.txt
report_worst_slack -max >> $report_dir/cts_tns.txt
report_worst_slack -min >> $report_dir/cts_tns.txt
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/cts_hold_paths.txt
set handle [open $report_dir/cts_area.txt w]
puts $handle [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $handle
puts [read [set handle [open $report_dir/cts_tns.txt]]][close $handle]
puts [read [set handle [open $report_dir/cts_area.txt]]][close $handle]
