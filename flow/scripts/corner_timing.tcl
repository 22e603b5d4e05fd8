# Andijan-LSU timing session at one corner

# Read one corner's cells and the two macros. The sign-off command times each corner in a session of its own, and
# with both corners loaded the port delays follow a reference register chosen over both corners' arrivals.
set corner $::env(TIMING_CORNER)
set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
set kit_corner [dict get {ss SS ff FF} $corner]
suppress_message STA 1212
suppress_message STA 1111
suppress_message ODB 394
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
set_thread_count $::env(FLOW_THREADS)
puts "threads: [thread_count]"

# Read the design and its extracted parasitics before the constraints, so that the mean clock arrival that the port
# delays follow is measured on the routed wires
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(TIMING_SDC)]]

# Keep repair away from the cells that the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
source $kit/setRC.tcl

# Count the endpoints whose worst slack of one kind lies below a margin
proc endpoints_below {path_delay margin file} {
    report_checks -path_delay $path_delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
        -format end > $file
    set handle [open $file]
    set count 0
    foreach line [split [read $handle] \n] {
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} { incr count }
    }
    close $handle
    return $count
}
