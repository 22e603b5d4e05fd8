# Worst slacks at the ports, of the flat block or of its timing model

set handoff_dir $::env(HANDOFF_DIR)
set kit $::env(PLATFORM_DIR)
set design $::env(SLACK_DESIGN)
set sdc $::env(SLACK_SDC)
source $::env(FLOW_ROOT)/flow/scripts/corner_libraries.tcl
set_thread_count 2

# Load the routed block on its parasitics, or a wrapper around the timing model
if {$design eq "flat"} {
    read_db $handoff_dir/andijan_lsu.odb
    read_spef $handoff_dir/andijan_lsu_$corner.spef
} elseif {$design eq "model"} {
    read_liberty $handoff_dir/andijan_lsu_$corner.lib
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $handoff_dir/andijan_lsu.lef

    # Write the wrapper from the block's port declarations
    set handle [open $handoff_dir/andijan_lsu.v]
    set netlist [read $handle]
    close $handle
    set names {}
    set declarations {}
    set connections {}
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
        lappend names $name
        lappend declarations "  $direction [string trim $range] $name;"
        lappend connections "    .${name}(${name})"
    }
    if {![llength $connections]} {
        puts "slacks: no port declarations in andijan_lsu.v"
        exit 1
    }
    set wrapper $::env(WRAPPER_FILE)
    set handle [open $wrapper w]
    puts $handle "module andijan_lsu_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  andijan_lsu u_lsu (\n[join $connections ,\n]\n  );\nendmodule"
    close $handle
    read_verilog $wrapper
    link_design andijan_lsu_wrapper
    puts "slacks: wrapper with [llength $connections] ports around the $corner model"
} else {
    puts "slacks: unknown design '$design'"
    exit 1
}

# Read the mode's constraints. The sign-off SDC propagates the clocks only once told that the tree is built.
puts "slacks: reading [file tail $sdc] on the $design design at $corner"
if {[info exists ::env(SIGNOFF_SDC)] && $::env(SIGNOFF_SDC)} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}

# Leave the model's cell out of the derates, as the integration notes tell a chip to do, since its arcs hold the
# block's own
if {$design eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */andijan_lsu]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */andijan_lsu]
}

# Print the worst slack of each group of ports' paths: from inputs into the block, from the block to outputs and
# straight through. A port's full name has no hierarchy divider.
proc worst {delay label args} {
    set worst {inside none outside none through none}
    set where {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
        set start [expr {[string first / [get_full_name [get_property $path startpoint]]] < 0}]
        set end [expr {[string first / [get_full_name [get_property $path endpoint]]] < 0}]
        set kind [expr {$start && $end ? "through" : ($start ? "inside" : ($end ? "outside" : ""))}]
        if {$kind eq ""} continue
        set slack [get_property $path slack]
        if {[dict get $worst $kind] eq "none" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
            dict set where $kind "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    dict for {kind text} $where { puts "slacks: worst $label $kind path from $text" }
    return $worst
}
set inputs [all_inputs -no_clocks]
foreach {delay check} {max setup min hold} {
    set from_inputs [worst $delay $check -from $inputs]
    set to_outputs [worst $delay $check -to [all_outputs]]
    puts "slack: input_$check [dict get $from_inputs inside]"
    puts "slack: output_$check [dict get $to_outputs outside]"
    puts "slack: through_$check [dict get $from_inputs through]"
}
# Print every data port's own worst setup and hold slack. A port that reaches no pin of the block has none.
foreach port [concat $inputs [all_outputs]] {
    if {$design eq "flat" && [llength [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms]] == 0} {
        puts "port: [get_full_name $port] unconnected unconnected"
        continue
    }
    puts "port: [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "slacks: done"
