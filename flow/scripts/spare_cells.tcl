# Andijan-LSU spare cells

# Spare kit: small logic, a 2:1 mux and one scan flop. The kit has no mux cell, so an AO22 with one of the
# inverters on the select stands in for it.
set spare_kit {
    inv INVx2_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Kits per group, and the registers whose logic each group serves
set spare_groups {
    north 14 {^u_(issue|tags|load_align|store_align|resp)[.\\]}
    south 8 {^u_(l2_port|miss)[.\\]}
    west 5 {^u_(ahb|csr)[.\\]}
    east 5 {^u_gather_buf[.\\]}
    channel0 2 {}
    channel1 2 {}
    channel2 2 {}
    channel3 2 {}
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_row_height [expr {round(0.27 * $spare_dbu)}]
set spare_row_origin [lindex [[lindex [$spare_block getRows] 0] getOrigin] 1]

# Find the macro row, which divides the core into the north and south bands and the two ends
set row_box {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![llength $row_box]} {
        set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $row_box x0 y0 x1 y1
        set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_data\.g_bank\[(\d)\]\.u_(lo|hi)\.u_macro$} $name -> bank half]} {
        set spare_ram($bank,$half) $box
    }
}
lassign $row_box row_x0 row_y0 row_x1 row_y1

# Find each group's registers inside its own band or end, sorted by x and then y
proc spare_region {group x y} {
    global row_x0 row_y0 row_x1 row_y1
    switch $group {
        north { return [expr {$y >= $row_y1 && $x >= $row_x0 && $x < $row_x1}] }
        south { return [expr {$y < $row_y0 && $x >= $row_x0 && $x < $row_x1}] }
        west { return [expr {$x < $row_x0}] }
        east { return [expr {$x >= $row_x1}] }
    }
    return 0
}
set spare_registers [dict create]
foreach inst [$spare_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    foreach {group kits pattern} $spare_groups {
        if {$pattern ne "" && [regexp $pattern $name] && [spare_region $group $x $y]} {
            dict lappend spare_registers $group [list $x $y $name]
        }
    }
}

# Place anchors: spread over a group's registers in x, or at a third and two thirds up a bank channel
set spare_anchors [dict create]
foreach {group kits pattern} $spare_groups {
    set anchors {}
    if {[regexp {^channel(\d)$} $group -> bank]} {
        set lo $spare_ram($bank,lo)
        set hi $spare_ram($bank,hi)
        set x [expr {([$lo xMax] + [$hi xMin]) / 2}]
        for {set kit 1} {$kit <= $kits} {incr kit} {
            lappend anchors [list $x [expr {[$lo yMin] + $kit * [$lo getDY] / ($kits + 1)}]]
        }
    } else {
        if {![dict exists $spare_registers $group] || [llength [dict get $spare_registers $group]] < $kits} {
            error "spare: fewer registers than kits in group $group"
        }
        set registers [lsort -integer -index 0 [lsort -integer -index 1 [dict get $spare_registers $group]]]
        set count [llength $registers]
        for {set kit 0} {$kit < $kits} {incr kit} {
            lassign [lindex $registers [expr {(2 * $kit + 1) * $count / (2 * $kits)}]] x y
            lappend anchors [list $x $y]
        }
    }
    dict set spare_anchors $group $anchors
}

# Tie a cell's supply pins here, since global_connect skips dont_touch cells
set spare_supply [dict create POWER [$spare_block findNet VDD] GROUND [$spare_block findNet VSS]]
if {[dict get $spare_supply POWER] eq "NULL" || [dict get $spare_supply GROUND] eq "NULL"} {
    error "spare: no VDD or VSS net"
}
proc spare_supplies {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $::spare_supply $type]} { $iterm connect [dict get $::spare_supply $type] }
    }
}

# Create one kit at an anchor, its cells in two rows, every input tied low and every output open. The flop's clock
# is the domain's clock, so that a metal change can use it as it stands.
proc spare_create {group index x y clock_net} {
    set db [ord::get_db]
    set prefix [format "spare_%s_%02d" $group $index]
    set ties {}
    foreach side {0 1} {
        set tie [odb::dbInst_create $::spare_block [$db findMaster $::spare_tie] ${prefix}_tie_$side]
        set net [odb::dbNet_create $::spare_block ${prefix}_low_$side]
        [$tie getFirstOutput] connect $net
        spare_supplies $tie
        $tie setDoNotTouch 1
        lappend ties $tie $net
    }
    set cells [list [lindex $ties 0] [lindex $ties 2]]
    set used 0
    foreach {kind master_name copies} $::spare_kit {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare: no master $master_name" }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $::spare_block $master ${prefix}_${kind}_$copy]
            set low [lindex $ties [expr {$used < 7 ? 1 : 3}]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            spare_supplies $inst
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            lappend cells $inst
            incr used
        }
    }

    # Keep the tie nets as they are, now that every input is on them
    foreach {tie net} $ties { $net setDoNotTouch 1 }

    # Lay the kit out in two rows centred on the anchor; legalization moves each cell to its nearest free site
    set half [expr {([llength $cells] + 1) / 2}]
    set widths {0 0}
    foreach inst $cells {
        set row [expr {[lsearch -exact $cells $inst] < $half ? 0 : 1}]
        lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }

    # Keep both rows inside the group's band or end, since an anchor register can sit at its edge. The south
    # limit is taken down to a row boundary: legalization moves each row to its nearest row, and under the tag RAM
    # a row straddles the macro row's lower edge.
    set half_width [expr {max([lindex $widths 0], [lindex $widths 1]) / 2}]
    switch $group {
        south {
            set top_rows [expr {$::row_y0 - 2 * $::spare_row_height - $::spare_row_origin}]
            set limit [expr {$::spare_row_origin + ($top_rows / $::spare_row_height) * $::spare_row_height}]
            set y [expr {min($y, $limit)}]
        }
        west { set x [expr {min($x, $::row_x0 - $half_width)}] }
        east { set x [expr {max($x, $::row_x1 + $half_width)}] }
    }
    set offsets [list [expr {$x - [lindex $widths 0] / 2}] [expr {$x - [lindex $widths 1] / 2}]]
    set position 0
    foreach inst $cells {
        set row [expr {$position < $half ? 0 : 1}]
        $inst setLocation [lindex $offsets $row] [expr {$y + $row * $::spare_row_height}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
        incr position
    }
    return [llength $cells]
}

# Create every group's kits
set spare_count 0
foreach {group kits pattern} $spare_groups {
    set clock_port [expr {$group eq "west" ? "hclk" : "clk"}]
    set clock_net [[$spare_block findBTerm $clock_port] getNet]
    set index 0
    foreach anchor [dict get $spare_anchors $group] {
        lassign $anchor x y
        incr spare_count [spare_create $group $index $x $y $clock_net]
        incr index
    }
    puts [format "spare: %-8s %2d kits at %s" $group $kits [join [lmap anchor [dict get $spare_anchors $group] {
        format "(%.1f %.1f)" [expr {[lindex $anchor 0] / double($spare_dbu)}] [expr {[lindex $anchor 1] / double($spare_dbu)}]
    }] " "]]
}
puts "spare: $spare_count cells, ties included"
