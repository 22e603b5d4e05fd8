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
        lappend connections "    .$name($name)"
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

# Print the worst slack of each group of paths
proc worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { set worst none }
    puts "slacks: $label $worst"
}
set inputs [all_inputs -no_clocks]
worst setup max
worst hold min
worst input_setup max -from $inputs
worst input_hold min -from $inputs
worst output_setup max -to [all_outputs]
worst output_hold min -to [all_outputs]
puts "slacks: done"
