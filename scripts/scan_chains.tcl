# Scan chain trace

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAIN_FILE)
set kit $::env(PLATFORM_DIR)
set core_chains 8
set problems 0

proc problem {message} {
    puts "scan_chains: MISS $message"
    incr ::problems
}

proc bare {name} { string map {\\ ""} $name }

# Read the cells' LEF views and link the netlist
foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $kit/lef/fakeram_256x64.lef $kit/lef/fakeram7_128x64.lef] {
    if {![file readable $lef]} { error "no LEF at $lef (run scripts/kit_setup.sh)" }
    read_lef $lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design andijan_lsu
set block [ord::get_db_block]
puts "scan_chains: [llength [$block getInsts]] instances in [file tail $netlist]"

# Return the drivers of a net, instance pins and input ports alike
proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
    }
    return $found
}

proc is_buffer {master} { regexp {^(BUF|HB\d)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }
proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm QN] ne "NULL"
          && [$inst findITerm CLK] ne "NULL"}
}

# Follow a clock net back through buffers, inverters and clock gates to its port, once per net
proc clock_source {net} {
    if {![dict exists $::clock_of $net]} { dict set ::clock_of $net [trace_clock $net] }
    return [dict get $::clock_of $net]
}
set clock_of [dict create]

proc trace_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set from [drivers $net]
        if {[llength $from] != 1} { return "" }
        set driver [lindex $from 0]
        if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a data net back through buffers and inverters to a flop or a port
proc data_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set from [drivers $net]
        if {[llength $from] != 1} { return "" }
        set driver [lindex $from 0]
        if {[string match "*dbBTerm*" $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
            return [list flop $inst]
        } else {
            return ""
        }
    }
    return ""
}

# Find every flop with a scan enable and its clock
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[string match spare_* [bare [$inst getName]]]} {
        incr spare_flops
        continue
    }
    dict set scan_flops $inst [clock_source [[$inst findITerm CLK] getNet]]
}
puts "scan_chains: [dict size $scan_flops] flops with a scan enable, and $spare_flops spare flops, which stay off the chains"

# Mark synchronizer first stages: D straight from another clock's flop or from an asynchronous input,
# or a flop named as the first stage of a two-flop synchronizer
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set source [data_source [[$inst findITerm D] getNet]]
    set reason ""
    if {[lindex $source 0] eq "flop"} {
        set other [clock_source [[[lindex $source 1] findITerm CLK] getNet]]
        if {$other ne "" && $clock ne "" && $other ne $clock} { set reason "D from a $other flop" }
    } elseif {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n hresetn}} {
        set reason "D from [lindex $source 1]"
    }
    if {$reason eq "" && [regexp {_sync\.meta(\[\d+\])?(\$|$)} [bare [$inst getName]]]} { set reason "named as one" }
    if {$reason ne ""} { dict set first_stages $inst $reason }
}
puts "scan_chains: [dict size $first_stages] synchronizer first stages"
dict for {inst reason} $first_stages {
    puts "scan_chains:   [bare [$inst getName]] ([[$inst getMaster] getName]), $reason"
}

# Trace each chain back from its scan output to its scan input
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set clock [expr {$chain < $core_chains ? "clk" : "hclk"}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_out eq "NULL" || $scan_in eq "NULL"} {
        problem "chain $chain: no port scan_in\[$chain\] or scan_out\[$chain\]"
        continue
    }
    set net [$scan_out getNet]
    set flops {}
    set inversions 0
    set status broken
    set visited [dict create]
    while {$net ne "NULL" && ![dict exists $visited $net]} {
        dict set visited $net 1
        set from [drivers $net]
        if {[llength $from] != 1} {
            set status "net [bare [$net getName]] has [llength $from] drivers"
            break
        }
        set driver [lindex $from 0]
        if {[string match "*dbBTerm*" $driver]} {
            set status [expr {[$driver getName] eq "scan_in\[$chain\]" ? "ok" : "reaches [$driver getName]"}]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_flops $inst] && [[$driver getMTerm] getName] eq "QN"} {
            set flops [linsert $flops 0 $inst]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            set status "stops at [bare [$inst getName]] ($master, pin [[$driver getMTerm] getName])"
            break
        }
    }
    if {$status eq "broken" && $net eq "NULL"} { set status "stops at an unconnected scan input" }
    if {$status eq "broken"} { set status "loops back on itself" }
    if {$status ne "ok"} {
        problem "chain $chain is broken: $status, [llength $flops] flops traced back from scan_out\[$chain\]"
        continue
    }
    if {[llength $flops] == 0} {
        problem "chain $chain holds no flop"
        continue
    }

    # Check each member's clock and the chain's last flop
    set foreign 0
    foreach inst $flops {
        if {[dict exists $on_chain $inst]} { problem "chain $chain: [bare [$inst getName]] is also on chain [dict get $on_chain $inst]" }
        dict set on_chain $inst $chain
        if {[dict get $scan_flops $inst] ne $clock} { incr foreign }
    }
    if {$foreign > 0} { problem "chain $chain: $foreign flops are not clocked from $clock" }
    set last [lindex $flops end]
    if {[dict exists $first_stages $last]} {
        problem "chain $chain ends on the synchronizer first stage [bare [$last getName]]"
    }
    puts [format "scan_chains: chain %d on %-4s %5d flops, %5d inversions, %s to %s" $chain $clock [llength $flops] \
              $inversions [bare [[lindex $flops 0] getName]] [bare [$last getName]]]
    lappend chains [list $chain [llength $flops] [expr {$inversions % 2}]]
}

# Every flop with a scan enable must be on a chain
set off_chain {}
dict for {inst clock} $scan_flops {
    if {![dict exists $on_chain $inst]} { lappend off_chain [bare [$inst getName]] }
}
if {[llength $off_chain] > 0} {
    problem "[llength $off_chain] flops with a scan enable are on no chain, for example [lrange $off_chain 0 4]"
}

# Hand the lengths and inversions to the bench
set handle [open $chain_file w]
foreach entry $chains {
    lassign $entry chain length invert
    puts $handle "+chain_length_$chain=$length +chain_invert_$chain=$invert"
}
close $handle

if {$problems > 0} {
    puts "scan_chains: FAIL"
    exit 1
}
puts "scan_chains: PASS"
exit 0
