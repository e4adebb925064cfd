# abstract and timing model of the hardened cluster, one corner a session
set corner $::env(CLUSTER_CORNER)
set database $::env(CLUSTER_DB)
set views $::env(CLUSTER_VIEWS)

switch $corner {
  slow { set libraries [concat $::env(WC_NLDM_LIB_FILES)] }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES)] }
  fast { set libraries [concat $::env(BC_NLDM_LIB_FILES)] }
  default { utl::error FLW 930 "unknown corner $corner" }
}
lappend libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}
read_db $database

# write_timing_model counts the clock port's driving cell into every arc and so hides hold at the tile,
# so the cluster's constraints are read with set_driving_cell disabled
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(CLUSTER_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# parasitics as the database's stage allows
set stage [file rootname [file tail $database]]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[string match "3_*" $stage] || [string match "4_*" $stage]} {
  estimate_parasitics -placement
}

# A placed cluster has no tree, so its clock pin would show every flop's clock pin (about 680 fF) and no insertion
# delay, and the tile's tree would be built against neither. The session builds a tree of its own, which is not
# saved, so that the view has a root buffer's pin and an estimated insertion delay until the cluster's own exists.
if {[string match "3_*" $stage]} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)
  estimate_parasitics -placement
  set stage "$stage with an estimated tree"
}
if {[string match "3_*" $stage] || [string match "4_*" $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name plover_cluster_$corner $views/plover_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/plover_cluster.lef
}
utl::info FLW 931 "cluster views for $corner from $stage"
