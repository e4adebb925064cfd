# The weight srams fill 84 um of the spine's 95 um at its centre and block M1 to M4, so the nets that cross the
# spine from west to east (about 980: crossbar, weight broadcast, stream loads) have only M6 over the srams and
# M2, M4 and M6 in the strips beside them, where the clusters' pin groups meet. The stock 25% reduction of every
# layer left 14,782 overflowed edges, nine tenths of them there, and with M6 alone at full capacity 54 edges of
# the strips still overflowed after 30 passes. M6 lies above every cell pin and M4 above all but a few, so they
# keep all and 90% of their tracks.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M4 0.10


# The clusters' pin slew limit added about 110 buffers to the strips between the weight srams and the clusters at
# placement, and global route then stood at about 100 overflowed edges there from its 25th to its 40th pass (run
# t13). In those strips M2 and M5 keep 90% of their tracks and M4 all of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_boxes {}
set cluster_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend sram_boxes [$inst getBBox] }
    plover_cluster { lappend cluster_boxes [$inst getBBox] }
  }
}
if {[llength $sram_boxes] != 2 || [llength $cluster_boxes] != 4} {
  utl::error FLW 990 "expected two weight srams and four clusters"
}
set sram_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]]
set sram_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]]
set sram_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]
set sram_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]
set spine_y0 [tcl::mathfunc::max {*}[lmap box $cluster_boxes {expr {[$box yMax] < $sram_y0 ? [$box yMax] : 0}}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap box $cluster_boxes {expr {[$box yMin] > $sram_y1 ? [$box yMin] : 1e12}}]]
set reach [expr {40 * $dbu}]
set edge [expr {2 * $dbu}]
foreach {y0 y1} [list [expr {$spine_y0 - $edge}] [expr {$sram_y0 + $edge}] [expr {$sram_y1 - $edge}] [expr {$spine_y1 + $edge}]] {
  set region [list [expr {($sram_x0 - $reach) / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {($sram_x1 + $reach) / double($dbu)}] [expr {$y1 / double($dbu)}]]
  set_global_routing_region_adjustment $region -layer M2 -adjustment 0.10
  set_global_routing_region_adjustment $region -layer M4 -adjustment 0.0
  set_global_routing_region_adjustment $region -layer M5 -adjustment 0.10
  utl::info FLW 991 "strip [format {%.2f %.2f %.2f %.2f} {*}$region] um: M2 and M5 at 90% of their tracks, M4 at all"
}
