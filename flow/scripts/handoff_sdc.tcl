# Andijan-LSU hand-off constraints

# The mode's own SDC is rewritten command by command into plain SDC. Its object variables become explicit port
# lists, and each port delay that it counts from at_mean_arrival becomes a number against the clock. That number
# is the clock arrival of one corner, so each corner gets a file of its own. Without ARRIVAL_FILE the numbers count
# from zero, which gives the draft that the arrivals are measured under.
read_db $::env(HANDOFF_DB)
set mode $::env(VIEW_MODE)
set source_sdc $::env(SOURCE_SDC)
set output $::env(OUTPUT_SDC)

# Read the arrivals measured at this file's corner
set arrivals {}
set corner ""
if {[info exists ::env(ARRIVAL_FILE)]} {
    set corner $::env(VIEW_CORNER)
    set handle [open $::env(ARRIVAL_FILE)]
    set arrivals [read $handle]
    close $handle
    if {![dict exists $arrivals $corner]} {
        puts "handoff_sdc: no arrivals at $corner in $::env(ARRIVAL_FILE)"
        exit 1
    }
}

# Name ports as whole buses where every bit is in the list
proc port_list {ports} {
    set bits {}
    foreach port $ports {
        set name [get_name $port]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend bits $bus $index
        } else {
            dict set bits $name {}
        }
    }
    set names {}
    foreach bus [lsort -dictionary [dict keys $bits]] {
        set indices [dict get $bits $bus]
        if {![llength $indices]} {
            lappend names $bus
        } elseif {[llength $indices] == [llength [get_ports $bus\[*\]]]} {
            lappend names "$bus\[*\]"
        } else {
            foreach index [lsort -integer $indices] { lappend names "$bus\[$index\]" }
        }
    }
    return "\[get_ports {[join $names " "]}\]"
}

# Replace each port query in the text by its explicit list
proc expand_queries {text} {
    set result ""
    while {[set start [string first {[get_ports } $text]] >= 0} {
        set end $start
        while {[set end [string first \] $text [expr {$end + 1}]]] >= 0} {
            if {[info complete [string range $text $start $end]]} break
        }
        if {$end < 0} { error "unbalanced port query in: $text" }
        set query [string range $text [expr {$start + 1}] [expr {$end - 1}]]
        append result [string range $text 0 [expr {$start - 1}]] [port_list [uplevel #0 $query]]
        set text [string range $text [expr {$end + 1}] end]
    }
    return $result$text
}

# Wrap a long command at its spaces
proc wrap {line} {
    set out {}
    set indent ""
    while {[string length $indent$line] > 118} {
        set cut [string last " " $line [expr {117 - [string length $indent]}]]
        if {$cut <= 0} break
        lappend out "$indent[string range $line 0 [expr {$cut - 1}]] \\"
        set line [string range $line [expr {$cut + 1}] end]
        set indent "    "
    }
    lappend out $indent$line
    return [join $out \n]
}

set clock_of {}
set objects {}
set written {}
set referenced {}

proc rewrite {lines} {
    global clock_of objects written referenced arrivals corner
    set command ""
    foreach line $lines {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                lappend written $trimmed
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} continue
        set text [string trim $command]
        set command ""

        # Drop the sign-off command's port-delay procedure
        if {[regexp {^source\s} $text]} continue

        # Note which clock each arrival variable stands for
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
            dict set clock_of $name $clock
            lappend written "@ARRIVALS@"
            continue
        }

        # Keep an object variable as its query, with port queries made explicit
        if {[regexp {^set (\w+) (\[.*\])$} $text -> name query]} {
            foreach variable [dict keys $objects] { set query [string map [list \$$variable [dict get $objects $variable]] $query] }
            dict set objects $name [expand_queries $query]
            continue
        }

        # Take the body of a condition that holds in a session of the integrator's
        if {[regexp {^if \{(.*?)\} \{\n(.*)\}$} $text -> condition body]} {
            if {[uplevel #0 [list expr $condition]]} { rewrite [split [string trimright $body] \n] }
            continue
        }

        # Put each arrival variable's clock in its place, and the objects of each variable
        set clock ""
        foreach {name value} $clock_of {
            if {[string first "{*}\$$name " $text] >= 0} {
                set clock $value
                set text [string map [list "{*}\$$name " "-clock $value "] $text]
            }
        }
        foreach variable [lsort -decreasing [dict keys $objects]] {
            set text [string map [list \$$variable [dict get $objects $variable]] $text]
        }
        set text [expand_queries $text]
        if {[regexp {[$]|\{\*\}} $text]} { error "cannot write plain SDC for: $text" }

        # Turn a budget against the mean arrival into a number against the clock
        if {$clock ne ""} {
            if {![regexp {^(set_input_delay|set_output_delay) (.*) -(max|min) ([-0-9.]+) (.*)$} $text -> verb before side budget after]} {
                error "cannot read the budget of: $text"
            }
            set edge [dict get {max reference_late min reference_early} $side]
            set arrival 0.0
            if {[dict size $arrivals]} { set arrival [dict get $arrivals $corner $clock $edge] }
            set delay [expr {$verb eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]

            # Round outward to 0.001 ps, so that the file never times better than the block's own
            set delay [expr {($side eq "max" ? ceil($delay * 1000.0 - 1e-6) : floor($delay * 1000.0 + 1e-6)) / 1000.0}]
            set text "$verb $before -$side [format %.3f $delay] $after"
            dict set referenced $clock 1
        }
        lappend written [wrap $text]
    }
}

set handle [open $source_sdc]
set lines [split [string trimright [read $handle]] \n]
close $handle

# Title and generator, then the rewritten commands
set title [string trim [string range [lindex $lines 0] 1 end]]
set at [expr {$corner eq "" ? "" : " at [string toupper $corner]"}]
set written [list "# $title, hand-off constraints$at" \
    "# Generated by flow/scripts/handoff_sdc.tcl from flow/sdc/[file tail $source_sdc] and the final database; do not edit." \
    ""]
rewrite [lrange $lines 1 end]

# Say where the arrivals came from
set note [list "# Time the routed block on its own clock tree" "set_propagated_clock \[all_clocks\]" "" \
    "# Port budgets count from the clock at the register nearest the mean clock arrival, as in the block's own" \
    "# constraints, and that arrival is written into each delay. It was measured on the routed database with its" \
    "# extracted parasitics, in a session of one mode and corner, with the derates above. Each register's arrival is" \
    "# taken midway between early and late, and the mean is over every register of the clock, SRAMs and registers" \
    "# behind a held clock gate left out. A -max delay counts from that register's late arrival and a -min delay" \
    "# from its early arrival, which is how the timer reads a reference pin. An input delay is its budget plus the" \
    "# arrival, an output delay its budget less the arrival. Setup and hold at this corner are therefore timed as" \
    "# the block's own constraints time them. The other corner has a file of its own."]
if {[dict size $arrivals]} {
    lappend note [format "#   %-6s %-7s %9s %8s %8s %8s  %s" clock corner registers mean early late "register nearest the mean"]
}
foreach clock [dict keys $referenced] {
    if {![dict size $arrivals]} {
        lappend note "#   $clock: not measured, zero in this draft"
        continue
    }
    set figures [dict get $arrivals $corner $clock]
    lappend note [format "#   %-6s %-7s %9d %8.1f %8.1f %8.1f  %s" $clock [string toupper $corner] \
        [dict get $figures registers] [dict get $figures mean] [dict get $figures reference_early] \
        [dict get $figures reference_late] [dict get $figures reference]]
}

set position [lsearch $written @ARRIVALS@]
set written [lsearch -all -inline -not [lreplace $written $position $position {*}$note] @ARRIVALS@]

# Collapse repeated blank lines and write the file
set text [regsub -all {\n{3,}} [join $written \n] "\n\n"]
set handle [open $output w]
puts $handle [string trim $text]
close $handle
puts "handoff_sdc: wrote [file tail $output], [llength [split $text \n]] lines"
