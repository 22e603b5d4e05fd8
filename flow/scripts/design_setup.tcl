# Andijan-LSU design settings

# Read the flow's constraints, with scan_en free
read_sdc $::env(FLOW_SDC)

# Keep repair away from the cells that the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}

# Estimate wires on the signal layers only
source $kit/setRC.tcl
set_routing_layers -signal M1-M7
