#!/bin/sh
# Vt mix check \
CHECK_DB="${1:-}" exec openroad -exit -no_init -threads 1 "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/andijan_lsu/6_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set database $::env(CHECK_DB) }
set limit 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)] && $::env(SLVT_LIMIT_PCT) ne ""} { set limit $::env(SLVT_LIMIT_PCT) }

proc fail {message} {
    puts "vt_mix: $message"
    puts "vt_mix: FAIL"
    exit 1
}

if {![string is double -strict $limit]} { fail "limit '$limit' is not a number" }
if {![file readable $database]} { fail "no database at $database" }
puts "vt_mix: reading $database"
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# Count standard cells by flavour, leaving out taps, fill and macros
set counts [dict create LVT 0 RVT 0 SLVT 0]
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK" || [string match "CORE_WELLTAP" $type] || [string match "CORE_SPACER" $type]
        || [string match "ENDCAP*" $type] || [string match "CORE_ANTENNACELL" $type]} {
        incr skipped
        continue
    }
    switch -regexp -matchvar match -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { lappend unknown [$master getName] }
    }
}

# Report the mix
if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells of no known flavour, for example [lsort -unique [lrange $unknown 0 20]]"
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} { fail "no standard cells in $database" }
puts "vt_mix: $skipped taps, fill cells and macros left out"
foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts [format "vt_mix: %-4s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "vt_mix: %d standard cells, SLVT %.2f%% against a limit of %s%%" $total $share $limit]
if {$share > $limit} { fail [format "SLVT share %.2f%% is over %s%%" $share $limit] }
puts "vt_mix: PASS"
exit 0
