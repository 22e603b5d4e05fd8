# Netlist and clock-pin power for the power table

# Run by scripts/power_table.py as openroad -exit -no_init -threads 2 power_units.tcl, with UNITS_DB, UNITS_SPEF,
# UNITS_ACTIVITY and UNITS_OUT set. It writes netlist.tsv and clocked.tsv into UNITS_OUT.

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "power_units: $message"
    puts "power_units: FAIL"
    exit 1
}

foreach name {UNITS_DB UNITS_SPEF UNITS_ACTIVITY UNITS_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(UNITS_DB)
set spef $::env(UNITS_SPEF)
set activity $::env(UNITS_ACTIVITY)
set out_dir $::env(UNITS_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [list $database $spef $activity $root/flow/sdc/func.sdc $lib_dir] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out_dir

# Read the typical cells of each Vt and the two macros
suppress_message STA 1212
suppress_message STA 1111
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Read the design and its typical parasitics
puts "power_units: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }
puts "power_units: reading $spef"
read_spef $spef

# Write every signal connection of the database
proc plain {name} { string map {\\ {}} $name }
set netlist [open $out_dir/netlist.tsv w]
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    puts $netlist "I\t$name\t[$master getName]\t[$master getType]"
    incr instances
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $netlist "P\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[plain [$net getName]]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $netlist "B\t[plain [$bterm getName]]\t[$bterm getIoType]\t[plain [$net getName]]"
}
close $netlist
puts "power_units: $instances instances written to $out_dir/netlist.tsv"

# Constrain the functional mode and propagate the built clock tree
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# Apply the workload's activity of every pin
puts "power_units: reading $activity"
namespace eval ::so {}
source $activity

# Collect the registers, clock gates and RAMs
set clocked [dict create]
foreach inst [all_registers -cells] { dict set clocked [get_full_name $inst] $inst }
foreach pattern {ICG* fakeram*} {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
        dict set clocked [get_full_name $inst] $inst
    }
}
puts "power_units: [dict size $clocked] registers, clock gates and RAMs"
if {[dict size $clocked] == 0} { fail "no clocked cells found" }

# Record each cell's power and pin activity as the workload gives them
set scene [sta::cmd_scene]
set records [dict create]
foreach name [dict keys $clocked] {
    set inst [dict get $clocked $name]
    set clock_pin ""
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [get_property $pin lib_pin_name]
        set lib_port [$pin liberty_port]
        if {$lib_port ne "NULL" && [get_property $lib_port is_register_clock]} { set clock_pin $port }
        lappend pins $port [lrange [get_property $pin activity] 0 1]
    }
    # Take CLK of a clock gate, whose Liberty marks no register clock
    if {$clock_pin eq "" && [string match ICG* [get_property $inst ref_name]]} { set clock_pin CLK }
    if {$clock_pin eq ""} { fail "no clock pin found on $name" }
    dict set records $name [list [get_property $inst ref_name] $clock_pin $pins [sta::instance_power $inst $scene]]
    if {[dict size $records] % 1000 == 0} {
        puts "power_units: [dict size $records] cells with the workload's activity"
    }
}

# Stop every pin but the clock from toggling and keep its duty, so that the state conditions of the clock arcs
# still see the workload's levels. The duty comes from the record, because reading an activity after a change
# propagates the whole design again.
foreach name [dict keys $clocked] {
    lassign [dict get $records $name] cell clock_pin pins
    foreach pin [get_pins -of_objects [dict get $clocked $name]] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [get_property $pin lib_pin_name]
        if {$port eq $clock_pin} continue
        sta::set_power_pin_activity $pin 0 [lindex [dict get $pins $port] 1]
    }
}

# Write the power with the clock alone
set table [open $out_dir/clocked.tsv w]
puts $table "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tpins"
foreach name [dict keys $clocked] {
    lassign [dict get $records $name] cell clock_pin pins power
    lassign $power internal switching leakage
    set clock_internal [lindex [sta::instance_power [dict get $clocked $name] $scene] 0]
    set activities {}
    foreach {port values} $pins { lappend activities "$port=[join $values :]" }
    puts $table [join [list [plain $name] $cell $clock_pin $internal $switching $leakage $clock_internal \
        [join $activities ,]] \t]
}
close $table
puts "power_units: [dict size $clocked] clocked cells written to $out_dir/clocked.tsv"
puts "power_units: PASS"
