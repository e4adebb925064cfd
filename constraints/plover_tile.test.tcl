create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source constraints/plover_tile.tcl
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl

# every synchronous port against the tester, 3.0 ns outside
set tester [at_mean_arrival scan_clk]
set test_inputs [get_ports {clk ring_clk in_axis_* out_axis_* nbr_* ring_in_* test_mode scan_en scan_in[*]} -filter "direction == input"]
set_input_delay {*}$tester -max 3000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
