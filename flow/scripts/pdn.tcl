# Andijan-LSU power grid

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/2_floorplan.odb

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 straps, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4

# Space the V6 and V8 cuts of the upper via arrays to the deck's rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the core straps' M5 vias onto the M4 supply pins of every RAM, whatever its orientation
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Stop on any supply net that does not reach every pin
set failed 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "pdn: $net: $message"
        incr failed
    }
}
if {$failed} { error "pdn: $failed supply nets are not connected" }

write_db $::env(RESULT_DIR)/3_pdn.odb
