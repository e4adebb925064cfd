# functional clocks at both root muxes, scan path and clock-gate test enables idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the weight and neighbor-list bist engines own their srams: their active registers are held at 1, so the
# sram inputs are timed from the march engines; these flops map with an output inverter, so QN is held at 0
set_case_analysis 0 [get_pins {u_weight_store.u_weight_bist.active$*/QN u_neighbor_loader.u_neighbor_bist.active$*/QN}]

source constraints/plover_tile.functional.tcl
