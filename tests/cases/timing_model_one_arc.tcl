# Timing model with one wrong arc

# Copy a model and move the clock-to-output tables of one output by a few ps. Raising the FF model's tables makes
# hold at that output read better than in the block, which the model check must refuse.
set pin [expr {[info exists ::env(CASE_PIN)] ? $::env(CASE_PIN) : "resp_data\[114\]"}]
set shift [expr {[info exists ::env(CASE_SHIFT_PS)] ? $::env(CASE_SHIFT_PS) : 20.0}]
set handle [open $::env(CASE_LIB)]
set lines [split [read $handle] \n]
close $handle

set inside 0
set changed 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin \("([^"]+)"\)} $line -> name]} { set inside [expr {$name eq $pin}] }
    if {$inside && [regexp {^(\s*cell_(?:rise|fall) \(load_table\) \{ values \(")([^"]+)("\); \})$} $line -> head numbers tail]} {
        set numbers [join [lmap number [split $numbers ,] {format %.3f [expr {[string trim $number] + $shift}]}] ", "]
        set line $head$numbers$tail
        incr changed
    }
    lappend result $line
}
if {!$changed} {
    puts "case: no clock-to-output table of $pin in [file tail $::env(CASE_LIB)]"
    exit 1
}
set handle [open $::env(CASE_OUT) w]
puts -nonewline $handle [join $result \n]
close $handle
puts "case: moved $changed tables of $pin by $shift ps in [file tail $::env(CASE_OUT)]"
