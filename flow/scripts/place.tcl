# Andijan-LSU placement

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/3_pdn.odb
source [file join [file dirname [info script]] design_setup.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Put each RAM clock gate against its RAM's clock pin, so that every gated RAM clock is a short leaf of its own.
# The legalizer later moves it out of the halo to the nearest free site.
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "place: the clock of [$inst getName] has no gate"
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "place: no clock pin shape on [$inst getName]" }
    set macro_box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} { set x [expr {$x - $width}] }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
}
puts "place: $gates RAM clock gates put at their clock pins"

# Stitch the scan chains by location, then keep the global placement
if {[info exists ::env(SCAN_PLACEHOLDER)] && $::env(SCAN_PLACEHOLDER)} {
    puts "scan: chains left unstitched, each SI tied to its own QN"
} else {
    source [file join [file dirname [info script]] scan_stitch.tcl]
}

# Add the spare kits beside the logic they would serve, after stitching so that no chain takes a spare flop
source [file join [file dirname [info script]] spare_cells.tcl]
write_db $::env(RESULT_DIR)/4_gpl.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} { exit }

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at SS with the constraints' derates
repair_timing -setup -repair_tns 100

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the repair buffers to the grid
global_connect
write_db $::env(RESULT_DIR)/4_place.odb

# Report setup at SS and hold at FF, the worst paths, area and cell mix
report_tns > $report_dir/place_tns.txt
report_worst_slack -max > $report_dir/place_wns.txt
report_worst_slack -min >> $report_dir/place_wns.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold_paths.txt
report_design_area > $report_dir/place_area.txt
report_checks -path_delay max -scenes ss -format end -group_path_count 1 > $report_dir/place_setup_ss.txt
report_checks -path_delay min -scenes ff -format end -group_path_count 1 > $report_dir/place_hold_ff.txt

# Count cells by master class and Vt
set counts [dict create]
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set class [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {$class eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[regexp {^(SDF|DFF)} $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[string match BUF* $name]} {
        set kind buffer
    } elseif {[string match INV* $name]} {
        set kind inverter
    } elseif {[string match TIE* $name]} {
        set kind tie
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {![$master isBlock] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr vt_counts $vt }
}
set report [open $report_dir/place_cells.txt w]
dict for {kind count} $counts { puts $report [format "%-11s %7d" $kind $count] }
set standard [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
dict for {vt count} $vt_counts {
    puts $report [format "vt_%-8s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $standard)}]]
}
puts $report [format "instances   %7d" [llength [$block getInsts]]]
close $report
puts [read [set handle [open $report_dir/place_cells.txt]]][close $handle]

# List the placed boxes by kind for the layout picture
set boxes [open $report_dir/place_boxes.txt w]
set die [$block getDieArea]
set dbu [$block getDefUnits]
puts $boxes [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[regexp {^u_gather} $name]} {
        set kind gather
    } elseif {[regexp {^u_(ahb|csr)} $name]} {
        set kind ahb
    } elseif {[regexp {^u_(l2_port|miss)} $name]} {
        set kind l2
    } elseif {[string match SDF* [$master getName]]} {
        set kind flop
    } else {
        set kind logic
    }
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
