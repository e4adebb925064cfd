# The core mux drives two branches. The clusters' clock pins hang on a short branch of strong buffers, one between
# each west and east pair of pins, because the clusters carry their own insertion delay. Every other sink moves to
# the spine branch, on which the tree builder builds the register tree and which is delayed after the tree to match.
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CTS_ROOT_BUF)]

proc trunk_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {block master name net_name input_net} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

set core_mux [$block findInst u_core_clock_mux.u_select]
if {$core_mux eq "NULL"} {
  utl::error FLW 986 "no core clock mux"
}
set root_net [[$core_mux findITerm Y] getNet]
lassign [[$core_mux findITerm Y] getAvgXY] found mux_x mux_y

# cluster branch
set cluster_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "plover_cluster"} {
    lassign [$iterm getAvgXY] found x y
    lappend cluster_pins [list $iterm $x $y]
  }
}
if {[llength $cluster_pins] != 4} {
  utl::error FLW 987 "expected four cluster clock pins on [$root_net getName], found [llength $cluster_pins]"
}
set cluster_pins [lsort -integer -index 1 $cluster_pins]
set cluster_trunk [trunk_buffer $block $trunk_master clock_cluster_trunk clock_clusters $root_net]
trunk_place $cluster_trunk $mux_x $mux_y
foreach side {west east} pair [list [lrange $cluster_pins 0 1] [lrange $cluster_pins 2 3]] {
  set branch [trunk_buffer $block $trunk_master clock_cluster_$side clock_clusters_$side [[$cluster_trunk findITerm Y] getNet]]
  set branch_net [[$branch findITerm Y] getNet]
  set x_sum 0
  set y_sum 0
  foreach pin $pair {
    lassign $pin iterm x y
    $iterm disconnect
    $iterm connect $branch_net
    incr x_sum $x
    incr y_sum $y
  }
  trunk_place $branch [expr {$x_sum / 2}] [expr {$y_sum / 2}]
}

# spine branch: the rest of the root's sinks
set spine_root [trunk_buffer $block $trunk_master clock_spine_root clock_spine $root_net]
set spine_net [[$spine_root findITerm Y] getNet]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $spine_root || $inst eq $cluster_trunk} continue
  $iterm disconnect
  $iterm connect $spine_net
}
trunk_place $spine_root $mux_x $mux_y
utl::info FLW 988 "clock trunk: [llength [$spine_net getITerms]] pins on the spine branch"
