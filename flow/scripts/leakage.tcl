# Andijan-LSU leakage recovery at one corner

# A slower Vt twin has the same footprint and pins, so a swap changes only the master and the routed wires and their
# parasitics stay valid. Every session starts from the clock-slew database and applies the swap list that the
# sessions before it left, so that each corner and mode judges exactly the same cells.
set action $::env(LEAKAGE_ACTION)
set step $::env(LEAKAGE_STEP)
set corner $::env(TIMING_CORNER)
set report_dir $::env(REPORT_DIR)
if {$corner eq "tt"} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message ODB 394

    # Read the typical corner
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_128x64.lib
    set_thread_count $::env(FLOW_THREADS)
    puts "threads: [thread_count]"
    read_db $::env(TIMING_DB)
    read_spef $::env(TIMING_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]
} else {
    source [file join [file dirname [info script]] corner_timing.tcl]
    set check [dict get {ss setup ff hold} $corner]
    set path_delay [dict get {ss max ff min} $corner]
    set margin [dict get [list ss $::env(ECO_SETUP_MARGIN_PS) ff $::env(ECO_HOLD_MARGIN_PS)] $corner]
    if {$corner eq "ss" && $action ne "verify" && [info exists ::env(LEAKAGE_SETUP_MARGIN_PS)]} {
        set margin $::env(LEAKAGE_SETUP_MARGIN_PS)
    }
}
set db [ord::get_db]
set block [ord::get_db_block]

# Map timer names to instances
set database_inst [dict create]
foreach inst [$block getInsts] {
    dict set database_inst [string map {\\ {}} [$inst getName]] $inst
}

# Read the swap list
set swaps [dict create]
if {$action ne "verify"} {
    set handle [open $::env(LEAKAGE_SWAPS)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 3} { dict set swaps {*}$line }
    }
    close $handle
}

# Swap masters
proc set_masters {masters} {
    dict for {name master_name} $masters {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL" || ![[dict get $::database_inst $name] swapMaster $master]} {
            error "leakage: cannot swap $name to $master_name"
        }
    }
}
proc swap_masters {index} {
    dict map {name masters} $::swaps { lindex $masters $index }
}

# Write the swap list
proc write_swaps {file} {
    set handle [open $file w]
    dict for {name masters} $::swaps { puts $handle [list $name {*}$masters] }
    close $handle
}

# Count cells by flavour
proc flavour_counts {} {
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.2f%%)" [dict get $counts LVT] [dict get $counts RVT] \
        [dict get $counts SLVT] $total [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]]
}

# Report the leakage
proc leakage_line {} {
    set power [sta::design_power [sta::cmd_scene]]
    set total [expr {[lindex $power 2] * 1e3}]
    set macros [expr {[lindex $power 18] * 1e3}]
    return [format "leakage %.4f mW at tt, %.4f mW of it in standard cells" $total [expr {$total - $macros}]]
}

# Write or judge at TT
if {$corner eq "tt"} {
    if {$action eq "write"} {
        puts "leakage: before the swaps, [flavour_counts], [leakage_line]"
        set_masters [swap_masters 1]
        set kinds [dict create]
        dict for {name masters} $swaps {
            regexp {_ASAP7_75t_(SL|L|R)$} [lindex $masters 0] -> from
            regexp {_ASAP7_75t_(SL|L|R)$} [lindex $masters 1] -> to
            dict incr kinds "[dict get {SL SLVT L LVT} $from] to [dict get {L LVT R RVT} $to]"
        }
        set kind_counts {}
        dict for {kind count} $kinds { lappend kind_counts "$count $kind" }
        puts "leakage: [dict size $swaps] swaps, [join $kind_counts {, }]"
        puts "leakage: after the swaps, [flavour_counts]"
        write_db $::env(LEAKAGE_DB_OUT)
        exit
    }

    # Measure the clock-pin slew
    set limit $::env(CLOCK_SLEW_LIMIT_PS)
    set worst 0.0
    set over {}
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            if {![dict exists $clock_pins [get_full_name $pin]]} continue
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} { lappend over [format "%s %.2f ps" [get_full_name $pin] $slew] }
        }
    }
    puts [format "leakage: tt after the swaps, worst clock-pin slew %.2f ps, %d pins over %s ps, %s" $worst [llength $over] \
        $limit [leakage_line]]
    foreach entry $over { puts "leakage: $entry" }
    if {[llength $over]} { error "leakage: [llength $over] clock pins over $limit ps" }
    exit
}

# Judge the corner's check
proc judge {} {
    list [sta::worst_slack -$::path_delay] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
proc judge_line {figures} {
    lassign $figures worst slew cap
    format "%s %.2f ps, %d slew and %d capacitance violations" $::check $worst $slew $cap
}

# Verify the written database. No slew or capacitance violation is accepted, as in sign-off.
if {$action eq "verify"} {
    set figures [judge]
    lassign $figures worst slew cap
    report_checks -path_delay $path_delay -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/leakage_${step}_paths.txt
    puts "leakage: $mode at $corner after the swaps, [judge_line $figures], margin $margin ps"
    if {$worst < $margin || $slew > 0 || $cap > 0} {
        error "leakage: $mode at $corner is below its margin of $margin ps or has electrical violations"
    }
    exit
}

# Judge before the swaps
set before [judge]
lassign $before worst base_slew base_cap
puts "leakage: $step $mode at $corner before the swaps, [judge_line $before]"
if {$worst < $margin} {
    puts [format "leakage: %s at %s starts below the search margin of %s ps, so no swap may take it below %.2f ps" \
        $mode $corner $margin $worst]
    set margin $worst
}
set_masters [swap_masters 1]

# Collect the cells on failing paths. A register swapped on a clock net moves the arrival at every sink of that net,
# so the cells on the clock nets of these paths are collected too.
proc failing_instances {} {
    set names [dict create]
    set ends [find_timing_paths -path_delay $::path_delay -slack_max [expr {$::margin - 0.001}] \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set pins [[$end path] pins]
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL"} { lappend pins {*}[$clock_path pins] }
        foreach pin $pins {
            dict set names [get_full_name [$pin instance]] 1
            if {![sta::is_clock $pin] || [$pin net] eq "NULL"} continue
            foreach sink [get_pins -quiet -of_objects [$pin net]] { dict set names [get_full_name [$sink instance]] 1 }
        }
    }

    # Add electrical violators
    report_check_types -max_slew -max_capacitance -violators > $::report_dir/leakage_electrical.txt
    set handle [open $::report_dir/leakage_electrical.txt]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(\S+/\S+)\s} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
        foreach other [get_pins -quiet -of_objects [$pin net]] { dict set names [get_full_name [$other instance]] 1 }
    }
    close $handle
    return $names
}

# Undo swaps on failing paths. Every swap given is undone when a failure remains that none of them is on.
proc restore {previous} {
    set undone [dict create]
    for {set attempt 0} {$attempt < 20} {incr attempt} {
        lassign [judge] worst slew cap
        if {$worst >= $::margin && $slew <= $::base_slew && $cap <= $::base_cap} { return [dict keys $undone] }
        set related [failing_instances]
        set hits [dict filter $previous script {name master} {
            expr {[dict exists $related $name] && ![dict exists $undone $name]}
        }]
        if {![dict size $hits]} break
        set_masters $hits
        set undone [dict merge $undone $hits]
    }
    set_masters $previous
    lassign [judge] worst slew cap
    if {$worst < $::margin || $slew > $::base_slew || $cap > $::base_cap} {
        error "leakage: $::mode at $::corner stays below its margin with the swaps undone"
    }
    return [dict keys $previous]
}

# Undo the failing swaps
if {$action eq "check"} {
    set undone [restore [swap_masters 0]]
    set handle [open $report_dir/leakage_${step}_undone.txt w]
    foreach name $undone {
        puts $handle [list $name {*}[dict get $swaps $name]]
        dict unset swaps $name
    }
    close $handle
    puts "leakage: $step $mode at $corner with [dict size $swaps] swaps, [judge_line [judge]], [llength $undone] undone"
    if {[llength $undone]} { write_swaps $::env(LEAKAGE_SWAPS_OUT) }
    exit
}

# Find the candidates. Clock-tree cells, clock gates and clock drivers keep their masters because they set the skew
# and the clock-pin slew. Registers may swap.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
proc slower_twin {master_name} {
    if {![regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L twin] && ![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_R twin]} {
        return ""
    }
    if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}
proc candidate {name} {
    set inst [dict get $::database_inst $name]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* $name]} { return 0 }
    if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} [$master getName]] || [slower_twin [$master getName]] eq ""} { return 0 }
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {![sta::is_clock $pin]} continue
        if {[get_property $pin direction] ne "input" || ![dict exists $::registers $name]} { return 0 }
    }
    return 1
}

# Take a cell's worst setup slack
proc cell_slack {name} {
    set slack 1e9
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

# Swap in batches by slack. The second pass takes the cells that went from SLVT to LVT on to RVT.
set batch_size $::env(LEAKAGE_BATCH)
set names {}
dict for {name inst} $database_inst {
    if {[candidate $name]} { lappend names $name }
}
foreach pass {1 2} {
    if {$pass == 2} {
        set names {}
        dict for {name masters} $swaps {
            if {[string match *_ASAP7_75t_L [lindex $masters 1]]} { lappend names $name }
        }
    }
    set ranked {}
    foreach name $names { lappend ranked [list $name [cell_slack $name]] }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set tried 0
    set kept 0
    set batches 0
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
        set previous [dict create]
        foreach entry [lrange $ranked $first [expr {$first + $batch_size - 1}]] {
            set name [lindex $entry 0]
            if {[cell_slack $name] > $margin} {
                dict set previous $name [[[dict get $database_inst $name] getMaster] getName]
            }
        }
        if {![dict size $previous]} continue
        dict for {name master_name} $previous {
            set original $master_name
            if {[dict exists $swaps $name]} { set original [lindex [dict get $swaps $name] 0] }
            dict set swaps $name [list $original [slower_twin $master_name]]
        }
        set_masters [dict map {name master_name} $previous { slower_twin $master_name }]
        set undone [restore $previous]
        foreach name $undone {
            set original [lindex [dict get $swaps $name] 0]
            if {[dict get $previous $name] eq $original} {
                dict unset swaps $name
            } else {
                dict set swaps $name [list $original [dict get $previous $name]]
            }
        }
        incr tried [dict size $previous]
        incr kept [expr {[dict size $previous] - [llength $undone]}]
        incr batches
        puts [format "batch %d.%d: from slack %.1f ps, %d swapped, %d undone, %s" $pass $batches \
            [lindex $ranked $first 1] [dict size $previous] [llength $undone] [judge_line [judge]]]
    }
    puts [format "leakage: pass %d, %d candidates, %d tried and %d kept in %d batches, %s" $pass [llength $ranked] \
        $tried $kept $batches [judge_line [judge]]]
}
write_swaps $::env(LEAKAGE_SWAPS_OUT)
