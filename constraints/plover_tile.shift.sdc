# scan_clk at both root muxes
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/plover_tile.test.tcl
