# Andijan-LSU final database, netlist and extracted timing

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_5_leakage.odb
set report_dir $::env(REPORT_DIR)

# Put back the planned signal layers, which the router's stages narrowed to M2-M7 for pin access, since the
# floorplan check reads them from the final database
set_routing_layers -signal M1-M7

# Keep the cell area before fill for the reports
set cell_area [expr {[rsz::design_area] * 1e12}]

# Fill every gap in every row, taps kept, with fillers of each Vt so that implants continue. Plain fillers only,
# since decap metal beside routed wires can break spacing.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Tie every supply pin, fillers and repair buffers included
global_connect
write_db $::env(RESULT_DIR)/6_final.odb

# Write the DEF and the netlist without taps, fillers or supply pins
write_def $::env(RESULT_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULT_DIR)/6_final.v

# Extract the final wires. Each corner and mode is timed on them in a session of its own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/6_final.spef

# Report the cell area
set handle [open $report_dir/final_area.txt w]
puts $handle [format "design area %.0f um2 before fill" $cell_area]
close $handle
puts [read [set handle [open $report_dir/final_area.txt]]][close $handle]
