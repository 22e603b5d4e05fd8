# Andijan-LSU functional mode
source /opt/signoff/sdc.tcl

# Core and fabric clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan shift off in the functional mode. The flow's own runs leave scan_en free, so that shift paths get hold repair.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {req_* resp_* l2_*}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs, whose views are typical-only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Issue request and register-file response
set issue_inputs [get_ports -filter "direction == input" req_*]
set issue_outputs [get_ports {req_ready resp_*}]
set_input_delay {*}$core -max 390 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 390 $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# Cluster L2 port
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 555 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 555 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets
set_input_delay {*}$core -max 390 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 390 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Scan ports, chains 0 to 7 on clk and chain 8 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 390 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 390 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 390 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 390 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 390 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# rst_n may change at any time and enters only through its two-flop synchronizer. Bound its wire to one core period
# instead of timing it as data, and drop its hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk pass two-flop synchronizers, and the handshake holds address and data stable while the
# request is up. Bound every crossing to one core period, which keeps the held data ahead of the synchronized request,
# and drop the hold checks, which mean nothing between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
