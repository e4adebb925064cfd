foreach clock [all_clocks] {
  set_clock_uncertainty -setup 28 $clock
  set_clock_uncertainty -hold 8 $clock
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the weight and neighbor-list srams have only a typical view, so they carry 10% in place of 5%
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# board drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# core and ring resets are asynchronous and meet a synchronizer in each domain, so they get a bound in place of a budget
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n ring_rst_n}]
# no hold relation to any clock at a synchronizer's first stage
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
