set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { utl::error FLW 970 "unknown corner $corner" }
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  # one mode's constraints with the port budgets resolved against this layout's tree
  read_sdc $::env(PLOVER_ROOT)/constraints/plover_cluster.$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/plover_cluster.$::env(VIEW_MODE).sdc
  utl::info FLW 972 "plover_cluster constraints for $::env(VIEW_MODE) in $views"
} else {
  # write_timing_model counts the clock port's driving cell into every arc and so would hide hold at the tile,
  # so set_driving_cell is skipped while the constraints are read
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(CLUSTER_SDC)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # the port loads came after the parasitics, which are read again so that those nets are timed with them
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name plover_cluster_$corner $views/plover_cluster_$corner.lib

  # The model's setup and hold are scalars taken at an ideal input slew and its output tables end at 92.16 fF, and
  # it names no limits, so the tile drove a weight pin at up to 588 ps of stage delay unseen (flat timing, run
  # t12s). The pins get the kit cells' own 320 ps slew limit and the table's last load as limits.
  set model [open $views/plover_cluster_$corner.lib]
  set text [read $model]
  close $model
  set inputs [regsub -all {(\n +)direction : input;} $text "\\1direction : input;\\1max_transition : 320;" text]
  set outputs [regsub -all {(\n +)direction : output;} $text "\\1direction : output;\\1max_capacitance : 92.16;" text]
  if {$inputs == 0 || $outputs == 0} {
    utl::error FLW 973 "no input or output pins found in the timing model"
  }
  set model [open $views/plover_cluster_$corner.lib w]
  puts -nonewline $model $text
  close $model
  utl::info FLW 974 "limits on $inputs input and $outputs output pin groups of the $corner model"
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/plover_cluster.lef
  }
  utl::info FLW 971 "plover_cluster views for the $corner corner in $views"
}
