# Hand-off constraints with a misspelled port
create_clock -name clk -period 1111 [get_ports {clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_propagated_clock [all_clocks]

# resp_vaild matches no port of the block
set_output_delay -clock clk -max 100.0 [get_ports {req_ready resp_vaild}]
