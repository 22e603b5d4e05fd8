# Andijan-LSU abstract and netlists

read_db $::env(HANDOFF_DB)
set_thread_count $::env(VIEWS_THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set views {andijan_lsu.lef andijan_lsu.v andijan_lsu_pg.v}

# Remove the old views, so that a failed write shows as a missing file
foreach name $views {
    file delete -force $handoff_dir/$name
}

# Write the abstract, each layer that the block uses blocked over its whole area
write_abstract_lef -bloat_occupied_layers $handoff_dir/andijan_lsu.lef

# Sort the masters that carry no logic
set physical {}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
            lappend fillers $name
            lappend physical $name
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical $name
        }
    }
}

# Write the logical netlist without taps, fillers or supplies
write_verilog -remove_cells $physical $handoff_dir/andijan_lsu.v

# Write the netlist with supplies for LVS. Taps and endcaps stay, since they carry well and substrate ties.
write_verilog -include_pwr_gnd -remove_cells $fillers $handoff_dir/andijan_lsu_pg.v

puts "views: [llength [$block getInsts]] instances, [llength [$block getBTerms]] pins"
foreach name $views {
    set path $handoff_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        puts "views: $name is missing or empty"
        exit 1
    }
    puts "views: wrote $name, [file size $path] bytes"
}
