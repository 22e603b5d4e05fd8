# Andijan-LSU floorplan

source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design andijan_lsu

# Swap flops for scan flops before the utilization is taken
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Sum the cell and macro areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Fix the outline at the RTL-freeze figures
set die_width 334.80
set die_height 83.70
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
    $core_width $core_height [expr {100.0 * $utilization}]]

# Stop on a netlist that has outgrown the fixed core
set utilization_ceiling 0.48
if {$utilization > $utilization_ceiling} {
    error [format "floorplan: utilization %.2f%% is above the %.1f%% ceiling of the fixed core" \
        [expr {100.0 * $utilization}] [expr {100.0 * $utilization_ceiling}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl
source [file join [file dirname [info script]] design_setup.tcl]

# Find the macros by instance path
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_data\.g_bank\[(\d)\]\.u_(lo|hi)\.u_macro$} $name -> bank half]} {
        set ram($bank,$half) $inst
    } elseif {[regexp {u_tags\.u_tag_ram\.u_macro$} $name]} {
        set ram(tag) $inst
    } else {
        error "floorplan: unexpected macro $name"
    }
}
if {[array size ram] != 9 || ![info exists ram(tag)]} { error "floorplan: expected eight bank RAMs and one tag RAM" }

# Place the row west to east: bank 0, bank 1, tag RAM, bank 2, bank 3.
# Each bank's lo RAM is mirrored so both pin edges face the bank's own channel. The tag RAM's pin edge faces west
# across its own channel, and it sits at the top of the row, leaving a pocket below it for the tag compare.
# The y figures are multiples of the 48 nm M4 pitch, so the RAMs' M4 pins land on tracks.
foreach {key x y orientation} {
    0,lo   29.324 10.416 MY
    0,hi   56.044 10.416 R0
    1,lo   76.764 10.416 MY
    1,hi  103.484 10.416 R0
    tag   130.204 30.816 R0
    2,lo  150.924 10.416 MY
    2,hi  177.644 10.416 R0
    3,lo  198.364 10.416 MY
    3,hi  225.084 10.416 R0
} {
    place_macro -macro_name [$ram($key) getName] -location [list $x $y] -orientation $orientation -exact
}

# Fix the macros and give each a halo
set halo 2.0
foreach inst $macros {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

# Cut the rows under the macros and their halos, then add endcaps and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Place pins evenly over a span of an edge, in the order given, on the layer's tracks
proc place_pin_span {pins edge start end} {
    global die_width die_height
    if {$edge eq "west"} {
        set layer M4
        set pitch 0.048
        set offset 0.012
        set size {0.240 0.024}
    } else {
        set layer M5
        set pitch 0.048
        set offset 0.012
        set size {0.024 0.240}
    }
    set count [llength $pins]
    set step [expr {($end - $start) / double($count)}]
    if {$step < 2 * $pitch} { error "floorplan: [llength $pins] pins do not fit between $start and $end on the $edge edge" }
    set position [expr {$start + $step / 2.0}]
    foreach pin $pins {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $track [expr {$die_height - 0.12}]] }
            south { set location [list $track 0.12] }
            west  { set location [list 0.12 $track] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
    }
}

# Find the bits of a bus port, bit 0 first
proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [string map {\\ ""} [$bterm getName]] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} { error "floorplan: no port $name" }
    set names {}
    foreach entry [lsort -integer -index 0 $bits] { lappend names [lindex $entry 1] }
    return $names
}

# Spread the north data pins over the macro row and its end halos, req_wdata[i] beside resp_data[i], bit 0 at the
# west end
set row_west 27.324
set row_east 243.804
set data_pins {}
foreach store [bus_bits req_wdata] load [bus_bits resp_data] { lappend data_pins $store $load }
set control_pins [concat req_valid req_ready [bus_bits req_op] [bus_bits req_tag] resp_valid resp_error \
    [bus_bits resp_tag] [bus_bits req_addr] [bus_bits req_wstrb]]
place_pin_span $control_pins north $margin $row_west
place_pin_span $data_pins north $row_west $row_east
place_pin_span [bus_bits req_index] north $row_east [expr {$die_width - $margin}]

# Put the L2 pins on the south edge, refill and write-back data interleaved under the macro row
set l2_data_pins {}
foreach refill [bus_bits l2_rsp_data] writeback [bus_bits l2_req_data] { lappend l2_data_pins $refill $writeback }
set l2_control_pins [concat l2_rst_n l2_req_valid l2_req_ready l2_req_write l2_rsp_valid l2_rsp_ready l2_rsp_error \
    [bus_bits l2_req_addr]]
place_pin_span $l2_control_pins south $margin $row_west
place_pin_span $l2_data_pins south $row_west $row_east

# Put clocks, resets, scan and the AHB-Lite slave on the west edge, the clocks in the middle
set scan_pins {scan_en}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] { lappend scan_pins $scan_in $scan_out }
set ahb_pins [concat ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp [bus_bits ahb_htrans] \
    [bus_bits ahb_hsize] [bus_bits ahb_haddr]]
set ahb_data_pins {}
foreach write [bus_bits ahb_hwdata] read [bus_bits ahb_hrdata] { lappend ahb_data_pins $write $read }
set west_pins [concat $scan_pins rst_n clk hclk hresetn $ahb_pins $ahb_data_pins]
place_pin_span $west_pins west $margin [expr {$die_height - $margin}]

# Stop on any port left unplaced
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: port [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} { error "floorplan: $unplaced ports unplaced" }

# Give each band's unit its registers and their fan-in logic. Synthesis flattens the design and names only the
# registers, so the logic is found by walking back from them to the previous registers.
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^u_gather_buf} $name]} {
        set unit east
    } elseif {[regexp {^u_(ahb|csr)} $name]} {
        set unit west
    } elseif {[regexp {^u_(l2_port|miss)} $name]} {
        set unit south
    } else {
        continue
    }
    dict set unit_of $name $unit
    lappend frontier $inst $unit
}
while {[llength $frontier]} {
    set next {}
    foreach {inst unit} $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
                set source_name [$source getName]
                if {[dict exists $unit_of $source_name]} continue
                dict set unit_of $source_name $unit
                lappend next $source $unit
            }
        }
    }
    set frontier $next
}
array set unit_area {east 0.0 west 0.0 south 0.0}
dict for {name unit} $unit_of {
    set master [[$block findInst $name] getMaster]
    set unit_area($unit) [expr {$unit_area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set east_area $unit_area(east)
set west_area $unit_area(west)
set south_area $unit_area(south)

# Compare each band with what its logic needs at the starting utilization
set starting_utilization 0.47
set ram_height [expr {[[$ram(0,lo) getMaster] getHeight] / double($dbu)}]
set row_width 212.48
set south_band 6.21
set north_band [expr {$core_height - $south_band - $ram_height - 2 * $halo}]
set west_end 25.164
set east_end [expr {$core_width - $west_end - $row_width - 2 * $halo}]
set south_need [expr {$south_area / ($starting_utilization * $core_width)}]
set west_need [expr {$west_area / ($starting_utilization * $core_height)}]
set east_need [expr {$east_area / ($starting_utilization * $core_height)}]
puts [format "floorplan: gather buffer %.1f um2, AHB and CSR %.1f um2, L2 port and miss unit %.1f um2" \
    $east_area $west_area $south_area]
puts [format "floorplan: south band %.2f um (needs %.2f), macro row %.2f um with halos, north band %.2f um" \
    $south_band $south_need [expr {$ram_height + 2 * $halo}] $north_band]
puts [format "floorplan: west end %.2f um (needs %.2f), macro row %.2f um, east end %.2f um (needs %.2f)" \
    $west_end $west_need $row_width $east_end $east_need]

# Record the bands and save
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $utilization}]]
puts $report [format "utilization_ceiling_pct %.1f" [expr {100.0 * $utilization_ceiling}]]
puts $report [format "south_band_um %.2f" $south_band]
puts $report [format "macro_row_um %.2f" [expr {$ram_height + 2 * $halo}]]
puts $report [format "north_band_um %.2f" $north_band]
puts $report [format "west_end_um %.2f" $west_end]
puts $report [format "east_end_um %.2f" $east_end]
close $report
write_db $::env(RESULT_DIR)/2_floorplan.odb
