#!/bin/sh
# Macro release check \
CHECK_DB="${1:-}" exec openroad -exit -no_init -threads 1 "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/andijan_lsu/6_final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set database $::env(CHECK_DB) }
set withdrawn fakeram_256x128
set wanted [dict create fakeram_256x64 8 fakeram7_128x64 1]
set misses 0

proc fail {message} {
    puts "macro_shapes: $message"
    puts "macro_shapes: FAIL"
    exit 1
}

proc miss {message} {
    puts "macro_shapes: MISS $message"
    incr ::misses
}

if {![file readable $database]} { fail "no database at $database" }
puts "macro_shapes: reading $database"
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# Look for the withdrawn shape among the loaded LEF libraries and their masters
foreach lib [[ord::get_db] getLibs] {
    if {[string match -nocase "*$withdrawn*" [$lib getName]]} { miss "LEF library [$lib getName] is loaded" }
    foreach master [$lib getMasters] {
        if {[string match -nocase "*$withdrawn*" [$master getName]]} {
            miss "master [$master getName] is loaded from [$lib getName]"
        }
    }
}

# Count the block instances by master
set found [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    dict lappend found $name [string map {\\ ""} [$inst getName]]
    if {![dict exists $wanted $name]} { miss "[string map {\\ ""} [$inst getName]] is a $name" }
}
dict for {name instances} $found {
    puts "macro_shapes: [llength $instances] x $name"
}
dict for {name count} $wanted {
    set instances [expr {[dict exists $found $name] ? [llength [dict get $found $name]] : 0}]
    if {$instances != $count} { miss "$instances instances of $name, $count expected" }
}

# Load the Liberty set that the flow reads from the kit copy, and look for the shape there too
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $root/build/kit/asap7 }
set ::env(FLOW_THREADS) 1
if {![file isdirectory $::env(PLATFORM_DIR)]} { fail "no kit copy at $::env(PLATFORM_DIR) (run scripts/kit_setup.sh)" }
puts "macro_shapes: reading the flow's libraries from $::env(PLATFORM_DIR)"
if {[catch {source $root/flow/scripts/libraries.tcl} message]} { fail "cannot read the flow's libraries: $message" }
set libraries 0
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
    set library [$iterator next]
    incr libraries
    if {[string match -nocase "*$withdrawn*" [$library name]]} { miss "Liberty library [$library name] is loaded" }
}
$iterator finish
foreach cell [get_lib_cells -quiet "*/*$withdrawn*"] {
    miss "Liberty cell [get_full_name $cell] is loaded"
}
puts "macro_shapes: $libraries Liberty libraries read"
dict for {name count} $wanted {
    if {[llength [get_lib_cells -quiet */$name]] == 0} { miss "no Liberty view of $name" }
}

if {$misses > 0} {
    puts "macro_shapes: $misses misses"
    puts "macro_shapes: FAIL"
    exit 1
}
puts "macro_shapes: only shapes of the new release"
puts "macro_shapes: PASS"
exit 0
