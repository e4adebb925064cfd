# hand-off views of the routed tile, one corner a session; the slow session also writes the abstract and, for each
# mode, the constraints as read on the final layout
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set cluster_views $::env(TILE_BUILD)/cluster
set kit_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

switch $corner {
  slow { set libraries [concat $::env(WC_NLDM_LIB_FILES)] }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES)] }
  fast { set libraries [concat $::env(BC_NLDM_LIB_FILES)] }
  default { utl::error FLW 995 "unknown corner $corner" }
}
lappend libraries $kit_libraries/fakeram_256x128.lib $kit_libraries/fakeram7_2048x39.lib \
  $cluster_views/plover_cluster_$corner.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # one mode's constraints with the port budgets resolved against this layout's tree
  read_sdc $::env(PLOVER_ROOT)/constraints/plover_tile.$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/plover_tile.$::env(VIEW_MODE).sdc
  utl::info FLW 997 "tile constraints for $::env(VIEW_MODE)"
} else {
  # the model is written without the board's driving cell, which write_timing_model would count into every arc
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(PLOVER_ROOT)/constraints/plover_tile.func.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name plover_tile_$corner $views/plover_tile_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/plover_tile.lef
  }
  utl::info FLW 996 "tile views for $corner"
}
