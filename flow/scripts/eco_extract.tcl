# Andijan-LSU parasitics of a routed database, for the ECO stage

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_DB_IN)

# Extract in a session of its own, because extraction drops the router's patches from the wires in memory, and the
# ECO stage writes its databases from the routed ones
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUT)
