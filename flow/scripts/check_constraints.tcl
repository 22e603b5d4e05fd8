# Constraint checks on a placed database

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FLOW_DB)
set sdc $::env(MODE_SDC)
puts "constraints: reading [file tail $sdc]"
read_sdc $sdc
source $kit/setRC.tcl
estimate_parasitics -placement

if {!$::env(CHECK_SETUP)} {
    puts "constraints: [file tail $sdc] read; check_setup left out in this mode"
    exit 0
}

# Report every unconstrained endpoint, unclocked register, missing port delay, loop and clock fault
set report $::env(REPORT_DIR)/check_setup_[file rootname [file tail $sdc]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    -generated_clocks -multiple_clock > $report
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] && [lindex $lines 0] ne ""} {
    puts "constraints: check_setup found [llength $lines] lines in [file tail $report]"
    foreach line [lrange $lines 0 20] { puts "  $line" }
    exit 1
}
puts "constraints: check_setup is clean for [file tail $sdc]"
