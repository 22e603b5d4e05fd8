# Andijan-LSU timing model measurement

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_DB)
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEW_MODE)
set model_sdc $::env(MODEL_SDC)

# Measure the late side at SS for setup and the early side at FF for hold
set side [dict get {ss max ff min} $corner]

# Loads of the output tables in fF, 5 and 10 among them because the constraints use them
set loads {1.25 2.5 5 10 20 40 80}

# Refuse exceptions that the model cannot carry. A max-delay bound that ignores clock latency keeps its meaning at
# the model's pins, one that counts latency or a min-delay bound would not.
set handle [open $model_sdc]
set sdc_text [read $handle]
close $handle
foreach line [split [string map [list "\\\n" " "] $sdc_text] \n] {
    if {[regexp {^\s*set_min_delay} $line]
        || ([regexp {^\s*set_max_delay} $line] && ![string match *-ignore_clock_latency* $line])} {
        puts "timing_model: cannot model the exception: [string trim $line]"
        exit 1
    }
}

# Read the constraints ahead of the parasitics, since a load set after read_spef is not timed right
read_sdc $model_sdc
read_spef $::env(HANDOFF_DIR)/andijan_lsu_$corner.spef
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} { expr {$seconds * 1e12} }
proc port_net {name} { get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName] }

set scene [sta::cmd_scene]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
    dict set clock_ports $clock [get_full_name [get_property [get_clocks $clock] sources]]
}

# Record each signal port's direction and the capacitance of its net
set ports {}
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction ni {input output}} continue
    set capacitance [expr {[[port_net $port] capacitance $scene $side] * 1e15}]
    dict set ports $port [list $direction [format %.4f $capacitance]]
}
set data_inputs [lsort -dictionary [lmap object [all_inputs -no_clocks] {get_full_name $object}]]
set outputs [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]]

# Take the insertion delay of each clock to its registers and RAMs, earliest and latest
set register_pins {}
set tree {}
foreach clock $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    dict set register_pins $clock $pins
    set early {}
    set late {}
    foreach pin $pins {
        set value [get_property $pin arrival_min_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend early $value }
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend late $value }
    }
    if {![llength $early] || ![llength $late]} {
        puts "timing_model: no register of $clock has a clock arrival"
        exit 1
    }
    dict set tree $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $pins]]
    puts [format "timing_model: %s reaches %d registers and RAMs, insertion %.3f to %.3f ps" $clock [llength $pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Take the worst check of each input, edge and clock from its path ends. The values count from the block's own
# pins and still hold the input driver and clock arrival, which timing_model_lib.tcl replaces by a chip's.
set checks {}
set count 0
foreach port $data_inputs {
    foreach edge {rise fall} {
        foreach clock $clocks {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                -group_path_count 10 -endpoint_path_count 1]
            set registers 0
            foreach end $ends {
                if {[get_property [get_property $end endpoint] is_port]} continue
                incr registers
                set launch [get_property [lindex [get_property $end points] 0] arrival]
                set path [expr {[ps [$end data_arrival_time]] - $launch}]
                set margin [ps [$end margin]]
                set latency [ps [$end target_clk_delay]]
                if {[$end is_path_delay] && $side eq "max"} {
                    set kind path_delay
                    set value [expr {$margin + $path}]
                } elseif {[$end is_check] && [$end check_role] eq "setup" && $side eq "max"} {
                    set kind check
                    set value [expr {$margin + $path - $latency}]
                } elseif {[$end is_check] && [$end check_role] eq "hold" && $side eq "min"} {
                    set kind check
                    set value [expr {$margin + $latency - $path}]
                } else {
                    puts "timing_model: $port to [get_full_name [get_property $end endpoint]] is a [$end check_role]\
                        end that the model cannot carry"
                    exit 1
                }
                set key [list $port $clock $edge]
                if {[dict exists $checks $key]} {
                    lassign [dict get $checks $key] known_kind known_value
                    if {$known_kind ne $kind} {
                        puts "timing_model: $port has both register checks and max-delay bounds against $clock"
                        exit 1
                    }
                    if {$value > $known_value} { dict set checks $key [list $kind $value] }
                } else {
                    dict set checks $key [list $kind $value]
                }
            }
            if {[llength $ends] >= 10 && $registers == 0} {
                puts "timing_model: the worst ten ends from $port against $clock are all ports"
                exit 1
            }
        }
    }
    incr count
    if {$count % 100 == 0} { puts "timing_model: $count of [llength $data_inputs] inputs timed" }
}
puts "timing_model: [dict size $checks] input checks from $count data inputs"

# Find the inputs that reach each output without a register
set through_pairs {}
foreach output $outputs {
    foreach object [get_fanin -to [get_ports $output] -startpoints_only -flat] {
        set name [get_full_name $object]
        if {$name in $data_inputs} { lappend through_pairs [list $name $output] }
    }
}
puts "timing_model: [llength $through_pairs] input and output pairs to time straight through"

# Clock-to-output, outputs' slews and paths straight through at each load. The parasitics are read again after
# each load, for the reason above.
set launches {}
set slews {}
set through {}
set slew_property [dict get {max slew_max min slew_min} $side]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_DIR)/andijan_lsu_$corner.spef
    foreach clock $clocks {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -from [dict get $register_pins $clock] -${edge}_to [all_outputs] \
                    -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                set output [get_full_name [get_property $end endpoint]]
                if {![$end is_output_delay]} {
                    puts "timing_model: the path from $clock to $output ends in a [$end check_role] check"
                    exit 1
                }
                set kind [expr {[$end is_path_delay] ? "path_delay" : "check"}]
                dict lappend launches [list $output $clock $edge $kind] [ps [$end data_arrival_time]]
            }
        }
    }
    foreach output $outputs {
        foreach edge {rise fall} {
            dict lappend slews [list $output $edge] [get_property [get_ports $output] ${slew_property}_$edge]
        }
    }
    foreach pair $through_pairs {
        lassign $pair input output
        foreach from_edge {rise fall} {
            foreach to_edge {rise fall} {
                foreach end [find_timing_paths -${from_edge}_from [get_ports $input] -${to_edge}_to [get_ports $output] \
                        -path_delay $side -endpoint_path_count 1] {
                    set launch [get_property [lindex [get_property $end points] 0] arrival]
                    dict lappend through [list $input $output $from_edge $to_edge] \
                        [expr {[ps [$end data_arrival_time]] - $launch}]
                }
            }
        }
    }
    puts "timing_model: timed the outputs at $load fF"
}

# Keep only arcs timed at every load
foreach key [dict keys $launches] {
    if {[llength [dict get $launches $key]] != [llength $loads]} {
        puts "timing_model: $key was not timed at every load"
        exit 1
    }
}
foreach key [dict keys $through] {
    if {[llength [dict get $through $key]] != [llength $loads]} {
        puts "timing_model: $key was not timed at every load"
        exit 1
    }
}

# Write the measurement for the Liberty writer
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]) / double([$block getDbUnitsPerMicron])**2}]
set result [dict create mode $mode corner $corner side $side loads $loads area $area ports $ports \
    clock_ports $clock_ports tree $tree checks $checks launches $launches slews $slews through $through]
set handle [open $::env(MEASURE_FILE) w]
puts $handle $result
close $handle
puts "timing_model: [dict size $launches] clock-to-output arcs, [dict size $through] through arcs,\
    [dict size $checks] checks at $mode $corner"
