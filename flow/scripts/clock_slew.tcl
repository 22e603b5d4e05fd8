# Andijan-LSU clock-pin slew repair on the routed database

# The sign-off command holds every clock pin to its slew limit at the typical corner. A leaf buffer that drives two
# RAM clock pins can end just over it, so such a driver is swapped to its SLVT twin, which has the same footprint
# and pins and needs no new wires.
set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
set corner tt
suppress_message STA 1212
suppress_message STA 1111
suppress_message ODB 394

# Read the typical cells and the two macros, then the design, its parasitics and the functional constraints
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
set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set target $::env(CLOCK_SLEW_TARGET_PS)

# List the clock pins of registers, clock gates and RAMs over a slew, with the instance that drives each. These are
# the pins that the command holds to the limit; the inputs of the tree's own buffers are not among them.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} { lappend clock_nets [$net getName] }
}
proc slow_sinks {slew} {
    set found {}
    foreach name $::clock_nets {
        set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
        set driver ""
        foreach pin $pins {
            if {[get_property $pin direction] eq "output"} { set driver [get_full_name [get_cells -of_objects $pin]] }
        }
        if {$driver eq ""} continue
        foreach pin $pins {
            if {![dict exists $::clock_pins [get_full_name $pin]]} continue
            set value [get_property $pin slew_max]
            if {$value > $slew} { lappend found [list [get_full_name $pin] $value [$::block findInst $driver]] }
        }
    }
    return $found
}

# Swap the drivers of the pins over the target
set slow [slow_sinks $target]
puts [format "clock_slew: %d clock pins over %.0f ps at %s (limit %.0f ps)" [llength $slow] $target $corner $limit]
set swapped [dict create]
foreach entry $slow {
    lassign $entry pin slew driver
    puts [format "clock_slew: %s %.2f ps, driven by %s (%s)" $pin $slew [$driver getName] [[$driver getMaster] getName]]
    if {[dict exists $swapped [$driver getName]]} continue
    set name [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin_name]} {
        error "clock_slew: [$driver getName] ($name) has no faster twin"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || ![$driver swapMaster $twin]} { error "clock_slew: cannot swap [$driver getName] to $twin_name" }
    dict set swapped [$driver getName] $twin_name
    puts "clock_slew: [$driver getName] $name -> $twin_name"
}

# Judge the result and stop when a pin is still over the limit
set over [slow_sinks $limit]
set worst 0.0
foreach entry [slow_sinks 0.0] { set worst [expr {max($worst, [lindex $entry 1])}] }
puts [format "clock_slew: %d drivers swapped, worst clock-pin slew %.2f ps, %d pins over the limit" \
    [dict size $swapped] $worst [llength $over]]
if {[llength $over]} { error "clock_slew: [llength $over] clock pins over $limit ps" }
write_db $::env(RESULT_DIR)/5_4_clock.odb
