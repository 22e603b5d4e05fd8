# Andijan-LSU flow constraints
# The functional constraints with scan_en left free, so that repair also sees the shift paths
set ::scan_en_free 1
source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan_en only changes between shift and capture, and shift runs at 10 ns, nine core periods. Give its fan-out tree
# those nine periods instead of one, so that repair buffers it without sizing it for 900 MHz.
set_multicycle_path -setup 9 -from [get_ports scan_en]
set_multicycle_path -hold 8 -from [get_ports scan_en]

# The functional constraints bound every clk to hclk path to one core period, which would override the multicycle on
# the branch of scan_en into the hclk chain. Give that branch the same nine periods.
set_max_delay 9999 -from [get_ports scan_en] -to [get_clocks hclk]
