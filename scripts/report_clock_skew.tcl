#!/bin/sh
# Clock skew at port registers and macros \
CHECK_DB="${1:-}" exec openroad -exit -no_init -threads 4 "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/andijan_lsu/6_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set database $::env(CHECK_DB) }
set limit_ps 30.0
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} { set limit_ps $::env(SKEW_LIMIT_PS) }

proc fail {message} {
    puts "clock_skew: $message"
    puts "clock_skew: FAIL"
    exit 1
}

if {![string is double -strict $limit_ps]} { fail "limit '$limit_ps' is not a number" }
if {![file readable $database]} { fail "no database at $database" }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $root/build/kit/asap7 }
if {![file isdirectory $::env(PLATFORM_DIR)]} { fail "no kit copy at $::env(PLATFORM_DIR) (run scripts/kit_setup.sh)" }
set ::env(FLOW_THREADS) 4

# Read the libraries and the database
puts "clock_skew: reading $database"
if {[catch {
    source $root/flow/scripts/libraries.tcl
    read_db $database
} message]} { fail "cannot read the design: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# Refuse a database without a clock tree: a port that still drives most registers directly means CTS has not run
foreach clock_port {clk hclk} {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $clock_port" }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} { incr direct }
    }
    puts "clock_skew: $clock_port drives $direct clock pins directly"
    if {$direct > 32} { fail "the clock tree is not built in $database ($clock_port drives $direct clock pins directly)" }
}

# Read the functional constraints with the tree built, so that clocks are propagated
set ::clock_tree_built 1
if {[catch {read_sdc $root/flow/sdc/func.sdc} message]} { fail "cannot read flow/sdc/func.sdc: $message" }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "clock_skew: reading parasitics from $::env(CHECK_SPEF)"
    read_spef -corner ss $::env(CHECK_SPEF)
} else {
    puts "clock_skew: wire parasitics estimated from placement"
    estimate_parasitics -placement
}

# Give the clock pin's late rising arrival at SS in ps
proc insertion {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { return "" }
    return $value
}

# Walk from a port's net through combinational cells to the flops that it reaches
proc collect_registers {net direction found_name} {
    upvar $found_name found
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                continue
            }
            foreach other [$inst getITerms] {
                set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$next} { lappend queue [$other getNet] }
            }
        }
    }
}

# Find the registers on each interface group's ports
set groups {
    req  {inputs {req_*} outputs {req_ready}}
    resp {inputs {} outputs {resp_*}}
    l2   {inputs {l2_*} outputs {l2_*}}
    ahb  {inputs {ahb_*} outputs {ahb_*}}
}
set misses 0
puts "clock_skew: SS corner, late rising arrival at each clock pin, limit $limit_ps ps from the group's mean"
puts [format "clock_skew: %-5s %-5s %5s %9s %9s %9s %9s %s" group clock flops min_ps mean_ps max_ps worst_ps verdict]
dict for {group ports} $groups {
    set registers [dict create]
    set inputs [get_ports -quiet -filter "direction == input" [dict get $ports inputs]]
    set outputs [get_ports -quiet -filter "direction == output" [dict get $ports outputs]]
    foreach port $inputs { collect_registers [[$block findBTerm [get_name $port]] getNet] forward registers }
    foreach port $outputs { collect_registers [[$block findBTerm [get_name $port]] getNet] backward registers }
    if {[dict size $registers] == 0} {
        puts "clock_skew: MISS group $group has no port registers"
        incr misses
        continue
    }

    # Collect the arrivals by clock, since the AHB group may hold both sides of its handshake
    set arrivals [dict create]
    foreach name [dict keys $registers] {
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin] == 0} continue
        set clocks [get_property $pin clocks]
        set value [insertion $pin]
        if {[llength $clocks] != 1 || $value eq ""} {
            puts "clock_skew: MISS $name has no single propagated clock"
            incr misses
            continue
        }
        dict lappend arrivals [get_name $clocks] $value
    }
    dict for {clock values} $arrivals {
        set count [llength $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set worst [expr {max($maximum - $mean, $mean - $minimum)}]
        set verdict [expr {$worst <= $limit_ps ? "ok" : "MISS"}]
        if {$verdict eq "MISS"} { incr misses }
        puts [format "clock_skew: %-5s %-5s %5d %9.1f %9.1f %9.1f %9.1f %s" $group $clock $count $minimum $mean $maximum \
                  $worst $verdict]
    }
}

# Report the macros' clock pins against the mean of every clk register
set all_arrivals {}
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
    set value [insertion $pin]
    if {$value ne ""} { lappend all_arrivals $value }
}
if {[llength $all_arrivals] == 0} { fail "no clk register has a propagated arrival" }
set register_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / double([llength $all_arrivals])}]
puts [format "clock_skew: clk registers %d, mean insertion %.1f ps, spread %.1f ps" [llength $all_arrivals] $register_mean \
          [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set value [insertion [get_pins -quiet $name/clk]]
    if {$value eq ""} {
        puts "clock_skew: MISS macro [string map {\\ ""} $name] has no clock arrival"
        incr misses
        continue
    }
    incr macros
    puts [format "clock_skew: macro %-34s %8.1f ps, %+7.1f ps from the register mean" [string map {\\ ""} $name] $value \
              [expr {$value - $register_mean}]]
}
if {$macros != 9} {
    puts "clock_skew: MISS $macros macro clock pins timed, 9 expected"
    incr misses
}

# Print the timer's own skew summary for reference
report_clock_skew -setup -digits 1

if {$misses > 0} {
    puts "clock_skew: $misses misses"
    puts "clock_skew: FAIL"
    exit 1
}
puts "clock_skew: PASS"
exit 0
