# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# READ STREAM
set read_inputs [get_ports {rd_valid rd_data[*] rd_tag[*] rd_last rd_bases[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 400 $read_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $read_inputs
set_output_delay {*}[at_mean_arrival clk] -max 400 [get_ports rd_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports rd_ready]

# RESULT STREAM
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports res_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 450 $result_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $result_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# TEST ACCESS PORT
set_input_delay {*}[at_mean_arrival tck] -max 10000 [get_ports {tms tdi}]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports {tms tdi}]
# TDO is launched on the falling edge of tck, so the board samples it against that edge too.
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0 [get_ports tdo]

# RESETS
# The three resets are asynchronous to every clock and enter through reset synchronizers or the TAP's
# asynchronous clear, so only their delay to the first stage is bounded and removal is not checked.
# rst_n and ring_rst_n feed the data pins of their synchronizers' first flops, so each gets a zero
# delay on its own clock to be a timed input at all; the bound below replaces that check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set_max_delay 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TEST CLOCK CROSSINGS
# Requests and snapshots between tck and clk are four-phase handshakes with held data behind two-flop
# synchronizers. One core period bounds the wires, and hold across the asynchronous boundary is meaningless.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
