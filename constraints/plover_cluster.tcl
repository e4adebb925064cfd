set period [get_property [get_clocks $clock_name] period]

set_clock_uncertainty -setup 28 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the feature bank srams have only a typical view, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# spine drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# registered ports, 40% of the period on the cluster side
set registered_inputs [get_ports {rst_n wt_* gd_* bk_* cfg_* mb_* test_mode scan_en scan_in[*]} -filter "direction == input"]
set registered_outputs [get_ports {gd_* bk_* ev_* mb_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# stall request, 15% from the cluster register to the pin
set_output_delay {*}$outside -max [expr {0.85 * $period}] [get_ports st_req]
set_output_delay {*}$outside -min 0 [get_ports st_req]

# stall, after the 15% and 20% legs outside; the rest holds the 30% leg to the last
# clock-gate enable and the 35% that pays gate setup, early clock, uncertainty and derate
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports st_stall]
set_input_delay {*}$outside -min 0 [get_ports st_stall]
