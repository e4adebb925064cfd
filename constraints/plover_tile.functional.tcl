create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

source constraints/plover_tile.tcl

# stream outputs face the global buffer next door
set_load 4 [get_ports {in_axis_* out_axis_*} -filter "direction == output"]
set_load 8 [get_ports {nbr_* ring_out_* scan_out[*]} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# streams, 380 ps outside
set core [at_mean_arrival clk]
set stream_inputs [get_ports {in_axis_* out_axis_*} -filter "direction == input"]
set stream_outputs [get_ports {in_axis_* out_axis_*} -filter "direction == output"]
set_input_delay {*}$core -max 380 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 380 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# neighbor link, 470 ps outside
set_input_delay {*}$core -max 470 [get_ports {nbr_data[*] nbr_valid}]
set_input_delay {*}$core -min 0 [get_ports {nbr_data[*] nbr_valid}]
set_output_delay {*}$core -max 470 [get_ports nbr_ready]
set_output_delay {*}$core -min 0 [get_ports nbr_ready]

# scan and test ports in the core domain
set core_test_inputs [get_ports {test_mode scan_en scan_clk scan_in[*]} -filter "full_name != scan_in\[39\]"]
set core_test_outputs [get_ports scan_out[*] -filter "full_name != scan_out\[39\]"]
set_input_delay {*}$core -max 380 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 380 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
# scan_en is held low in this mode, so every scan flop takes its functional input and scan_in reaches no
# register; the bench drives random scan_in and checks that scan_en stays low in every functional run
set_false_path -from [get_ports scan_in[*]]
# scan_out only shows the last flop of each chain, which has no defined value outside shift mode
set_false_path -to [get_ports scan_out[*]]

# register ring, 1.8 ns outside
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# chain 39 runs through the ring domain
set_input_delay {*}$ring -max 380 [get_ports scan_in[39]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[39]]
set_output_delay {*}$ring -max 380 [get_ports scan_out[39]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[39]]

# register crossing between core and ring: request and acknowledge pass through synchronizers and the
# address and data registers are held while idle, so each crossing gets one core period as a bound
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
# same crossing, ring to core
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# same, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
