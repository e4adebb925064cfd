# functional clocks at both root muxes, scan path and clock-gate test enables idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/plover_tile.functional.tcl
