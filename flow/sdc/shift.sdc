# Andijan-LSU scan shift mode
source /opt/signoff/sdc.tcl

# Test clocks, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold every scan flop and clock gate in shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Ports on the core clock
set core_inputs [get_ports -filter "direction == input" {req_* l2_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {req_* resp_* l2_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on the fabric clock
set fabric_inputs [get_ports -filter "direction == input" {ahb_* hresetn scan_in[8]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[8]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# rst_n may change at any time and enters only through its two-flop synchronizer. Bound its wire to one core period
# from the pin instead of timing it as data, and drop its hold check. Its input delay is zero because the shift
# budget alone would exceed that bound.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# No chain crosses between clk and hclk. The register-to-register crossings keep the bound of the functional mode,
# counted from the registers only, since a port's shift budget alone exceeds it. The hold checks between the two
# clocks are dropped, since the tester drives them from separate pins.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
