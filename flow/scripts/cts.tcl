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

# Take the RAM clock pins off the port net. The tree builder would give them a macro tree of their own, balanced
# apart from the registers, so they are hung on the register tree below instead.
set ram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ram_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $ram_clock_pins] RAM clock pins taken off the port net"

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

# List the ungated clk leaf nets, each with the centre of its driving buffer
set leaves {}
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
    if {$flops == 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated_port $net] ne "clk"} continue
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "cts: [llength $leaves] ungated clk leaf nets"

# Hang each RAM clock pin on the nearest ungated leaf net, so it arrives with the registers beside it
foreach iterm $ram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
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
    if {$best eq ""} { error "cts: no clk leaf net for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "cts: %s/clk on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

# Read the constraints again with the tree built, so that port delays follow the mean register arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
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
