# Hold in a test mode, after the functional repair of the tree's stage. In shift and capture one clock reaches both
# trees, so the crossings between the ring and the core and the tester's paths into the clusters' scan pins are timed
# for hold there and nowhere in the functional constraints. Their functional paths are bounds of one core period or
# port budgets with room, which the buffers leave met; the stage's reports show both.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PLOVER_ROOT)/constraints/plover_tile.$::env(TEST_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The kit's ICG passes no rising edge in OpenSTA once its SE is held at 1, so in shift mode the case on scan_en moves
# to the scan flops' SE pins and the gates' SE stays free with its check disabled, as in the flat timing script;
# otherwise every gated register would be untimed here.
if {$::env(TEST_MODE) eq "shift"} {
  set gates [get_cells -filter "ref_name =~ ICG*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to SE $gates
  utl::info FLW 987 "shift mode: scan_en held at the scan flops, [llength $gates] clock gates left open"
}
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_timing_helper -hold

# The test modes get no hold repair after this stage, and their hold at the fast corner fell by up to 18 ps from
# here to the routed layout (run t5s), while a 10 ns period leaves every register path microseconds of setup. Paths
# from the ports keep the flow's margin, since their buffers lie on the functional port budgets too: a 20 ps margin
# on them put three hold buffers on out_axis_tready and cost 39 ps of functional setup (run t6).
set_false_path -hold -from [all_inputs]
set ::env(HOLD_SLACK_MARGIN) 20
repair_timing_helper -hold
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
