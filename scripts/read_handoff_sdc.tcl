# Hand-off constraints read alone

set sdc $::env(CHECK_SDC)
set handoff_dir $::env(HANDOFF_DIR)
set kit $::env(PLATFORM_DIR)

# Refuse anything that is not plain SDC: variables, expansion, sourced files and commands outside the standard
set commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_load set_input_transition
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
    current_design set_operating_conditions set_wire_load_model set_logic_zero set_logic_one
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers}
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set faults 0
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    if {$command eq ""} { set first $number }
    append command [string trimright $line \\] " "
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$word ni $commands} {
        puts "handoff_sdc_check: line $first: '$word' is not a standard SDC command"
        incr faults
    }
    if {[regexp {\$|\{\*\}} $command]} {
        puts "handoff_sdc_check: line $first: Tcl variable or expansion"
        incr faults
    }
    foreach {match query} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $command] {
        if {$query ni $queries} {
            puts "handoff_sdc_check: line $first: '$query' is not an SDC object query"
            incr faults
        }
    }
    set command ""
}
if {$command ne ""} {
    puts "handoff_sdc_check: line $first: command not closed at the end of the file"
    incr faults
}
if {$faults} {
    puts "handoff_sdc_check: $faults lines of [file tail $sdc] are not plain SDC"
    exit 1
}
puts "handoff_sdc_check: [file tail $sdc] is plain SDC"

# Load the kit's cells and RAMs of one corner and the hand-off netlist, nothing else
suppress_message ODB 394
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram7_128x64.lef
source $::env(FLOW_ROOT)/flow/scripts/corner_libraries.tcl
read_verilog $handoff_dir/andijan_lsu.v
link_design andijan_lsu

# Read the constraints and time the block once, so that warnings from the timer show too
puts "handoff_sdc_check: reading [file tail $sdc]"
read_sdc $sdc
report_worst_slack -max
report_worst_slack -min
puts "handoff_sdc_check: read [file tail $sdc]"
