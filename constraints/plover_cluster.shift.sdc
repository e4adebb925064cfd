set clock_name scan_clk
create_clock -name $clock_name -period 10000 [get_ports clk]

# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/plover_cluster.tcl
