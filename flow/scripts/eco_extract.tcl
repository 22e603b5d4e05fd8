# Andijan-LSU parasitics of the routed database, for the ECO stage

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RESULT_DIR)/5_2_route.odb

# Extract in a session of its own, because extraction drops the router's patches from the wires in memory, and the
# ECO stage writes its database from the routed one
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/5_3_eco_in.spef
