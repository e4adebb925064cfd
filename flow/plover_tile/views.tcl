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

    # the abstract blocks every layer over the whole tile; on M7 it is opened again over the chip's reserved bands
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $bands]} {
      utl::error FLW 998 "no reserved M7 bands in the layout"
    }
    set rects {}
    set x [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band x0 x1
      if {$x0 > $x} {
        lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
          [expr {$x0 / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    set file [open $views/plover_tile.lef]
    set lines [split [read $file] "\n"]
    close $file
    set output {}
    set in_obs 0
    set on_m7 0
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set on_m7 [expr {$layer eq "M7"}]
        lappend output $line
        if {$on_m7} {
          lappend output {*}$rects
          incr replaced
        }
        continue
      }
      if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set on_m7 0 }
      if {$on_m7 && [regexp {^\s*(RECT|POLYGON)} $line]} continue
      lappend output $line
    }
    if {$replaced != 1} {
      utl::error FLW 999 "found $replaced M7 obstruction layers in the abstract, expected one"
    }
    set file [open $views/plover_tile.lef w]
    puts -nonewline $file [join $output "\n"]
    close $file
    utl::info FLW 994 "abstract: M7 open over [llength $bands] reserved bands"
  }
  utl::info FLW 996 "tile views for $corner"
}
