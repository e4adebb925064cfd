# scan_clk at both root muxes
set_case_analysis 1 [get_ports test_mode]
# capture: functional data paths clocked by the tester
set_case_analysis 0 [get_ports scan_en]

source constraints/plover_tile.test.tcl
