set clock_name clk
create_clock -name $clock_name -period 943 [get_ports clk]

# functional mode, scan path and test controls idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/plover_cluster.tcl
