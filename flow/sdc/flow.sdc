# Andijan-LSU flow constraints
# The functional constraints with scan_en left free, so that repair also sees the shift paths
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]
