set clock_name clk
create_clock -name $clock_name -period 943 [get_ports clk]

# functional mode, scan path and test controls idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# bist owns the four srams: its active register is held at 1, so the bank controller's sram inputs are
# timed from the march engine; the flop maps with an output inverter, so QN is held at 0
set_case_analysis 0 [get_pins {u_bist.active$*/QN}]

source constraints/plover_cluster.tcl
