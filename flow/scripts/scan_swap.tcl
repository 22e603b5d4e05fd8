# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizer flops by their source module, which only the netlist's attributes still name
set netlist_text [read [set handle [open $::env(SYNTH_NETLIST)]]]
close $handle
set synchronizer_kind [dict create]
foreach {match file name} [regexp -all -inline {\(\* src = "(?:[^"]*/)?(lsu_reset_sync|lsu_sync)\.sv:[^"]*" \*\)\s+DFF\w+\s+\\?(\S+)} $netlist_text] {
    dict set synchronizer_kind [string map {\\ ""} $name] $file
}
unset netlist_text
puts "scan: [dict size $synchronizer_kind] synchronizer flops in the netlist"

# Trace a net back through buffers and inverters to the flop that drives it
proc driving_flop {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFFHQN* $master] || [string match SDFH* $master]} { return $inst }
        if {![regexp {^(INV|BUF)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Mark the stages of every synchronizer before the swap renames its flops
set marked 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $synchronizer_kind $name]} continue
    if {[dict get $synchronizer_kind $name] eq "lsu_reset_sync"} {
        odb::dbStringProperty_create $inst synchronizer reset
        incr marked
        continue
    }
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [dict exists $synchronizer_kind [string map {\\ ""} [$source getName]]]} {
        odb::dbStringProperty_create $inst synchronizer second
        odb::dbStringProperty_create $inst first_stage [$source getName]
    } else {
        odb::dbStringProperty_create $inst synchronizer first
    }
    incr marked
}
puts "scan: $marked synchronizer flops marked"

# Connect SE to scan_en, creating its net if the RTL leaves the port unread
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# Swap every plain flop except the reset synchronizers for SDFHx1 of its own Vt.
# SDFH has only QN, like DFFHQN, so the function is unchanged. SI is tied to the flop's own QN until stitching.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> vt]} continue
    set property [odb::dbStringProperty_find $inst synchronizer]
    if {$property ne "NULL" && [$property getValue] eq "reset"} {
        incr kept
        continue
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_qn"]
    }
    set stage ""
    if {$property ne "NULL"} {
        set stage [$property getValue]
        set first [odb::dbStringProperty_find $inst first_stage]
        if {$first ne "NULL"} { set first_name [$first getValue] }
    }
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $output_net
    if {$stage ne ""} {
        odb::dbStringProperty_create $scan_inst synchronizer $stage
        if {$stage eq "second"} { odb::dbStringProperty_create $scan_inst first_stage $first_name }
    }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFHx1, $kept reset-synchronizer flops kept off the chains"

# Stop on any flop that the swap did not recognize
set leftover 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name] && [odb::dbStringProperty_find $inst synchronizer] eq "NULL"} {
        puts "scan: $master_name [$inst getName] has no scan twin"
        incr leftover
    }
}
if {$leftover} { error "scan: $leftover flops left without scan" }
