# Scan chain stitching by placement

set block [ord::get_db_block]
set core_chains 8

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc find_port {name} {
    foreach bterm [$::block getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq $name} { return $bterm }
    }
    error "scan: no port $name"
}

# Collect the scan flops by clock; a synchronizer's second stage travels with its first
set second_of [dict create]
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst first_stage]
    if {$property ne "NULL"} { dict set second_of [$property getValue] $inst }
}
set units(clk) {}
set units(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[odb::dbStringProperty_find $inst first_stage] ne "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk hclk}} { error "scan: [$inst getName] is clocked from '$port', not clk or hclk" }
    set members [list $inst]
    if {[dict exists $second_of [$inst getName]]} { lappend members [dict get $second_of [$inst getName]] }
    lassign [$inst getLocation] x y
    lappend units($port) [list $x $y $members]
}
puts "scan: [llength $units(clk)] clk and [llength $units(hclk)] hclk chain units"

# Order a band of units as a snake: east along its lower half, back west along its upper half, so both ends lie west
proc snake {band} {
    set band [lsort -integer -index 1 $band]
    set half [expr {([llength $band] + 1) / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set flops {}
    foreach unit [concat $outward $homeward] { lappend flops {*}[lindex $unit 2] }
    return $flops
}

# Connect one chain from its scan input through every flop to its scan output
proc stitch {chain flops} {
    set scan_in [find_port "scan_in\[$chain\]"]
    set scan_out [find_port "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Replace the RTL's tie-low on the scan output by the chain's last flop. Synthesis drives the port through a
    # buffer from a shared tie cell, so walk back and remove each cell that is left driving nothing.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        set next_net NULL
        if {[string match BUF* $master]} {
            set next_net [[$driver findITerm A] getNet]
        } elseif {![string match TIELO* $master]} {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
    $scan_out connect $previous
    puts "scan: chain $chain has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# Split the clk flops into eight bands from south to north, one chain each
set sorted [lsort -integer -index 1 $units(clk)]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    stitch $chain [snake [lrange $sorted $first $last]]
}

# Stitch the hclk flops as chain 8
stitch $core_chains [snake $units(hclk)]
