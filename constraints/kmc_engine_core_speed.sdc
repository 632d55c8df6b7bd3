# SCAN PORTS
# Outside shift the chains still hang on their ports, so they get half a core period each way.
set_input_delay {*}[at_mean_arrival clk] -max 454 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 454 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]

# RING CROSSINGS
# Ring requests reach the core through a four-phase handshake whose data is held stable behind two-flop
# synchronizers, and read data returns the same way. One core period bounds the wires, and hold across
# the asynchronous boundary is meaningless.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
