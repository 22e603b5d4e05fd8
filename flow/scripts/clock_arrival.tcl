# Andijan-LSU mean clock arrival of one mode and corner

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(HANDOFF_DB)
set_thread_count $::env(VIEWS_THREADS)
read_spef $::env(HANDOFF_DIR)/andijan_lsu_$corner.spef
read_sdc $::env(DRAFT_SDC)
set mode $::env(VIEW_MODE)

# List the SRAM masters, whose clock pins are not sinks of the register tree
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

# Take each register midway between its early and late arrival, and average over the clock's registers. A register
# without an arrival is left out, as in the sign-off command's port-delay procedure.
set result {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
        puts "clock_arrival: $clock has falling-edge registers, which this measurement does not handle"
        exit 1
    }
    set sum 0.0
    set count 0
    set skipped 0
    set pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $macros || [string match ICG* $cell]} {
            incr skipped
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            incr skipped
            continue
        }
        set middle [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + $middle}]
        incr count
        lappend pins [list [get_full_name $pin] $middle $early $late]
    }
    if {$count == 0} {
        puts "clock_arrival: no register of $clock has an arrival in $mode at $corner"
        exit 1
    }
    set mean [expr {$sum / $count}]

    # Find the register nearest the mean, which the sign-off command takes as the reference pin
    set nearest [lindex [lsort -real -index 0 [lmap entry [lsort -index 0 $pins] {
        list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
    }]] 0]
    lassign $nearest offset name middle early late
    dict set result $corner $clock [dict create mean [format %.3f $mean] registers $count skipped $skipped \
        reference $name reference_early [format %.6f $early] reference_late [format %.6f $late]]
    puts [format "clock_arrival: %s %s %s mean %.3f ps over %d registers (%d left out); nearest %s early %.3f late %.3f" \
        $mode $corner $clock $mean $count $skipped $name $early $late]
}

set handle [open $::env(ARRIVAL_FILE) w]
puts $handle $result
close $handle
