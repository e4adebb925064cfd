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

# The trunks to the east cluster pair and to the spine's east half cross the weight srams on M5 and M6. Left to the
# repair, the cluster trunk's last 150 um ran from one buffer west of them to the east pair's buffer, at 374 ps of
# slew (run t12s), so each east branch gets a repeater on either side of the srams, in line with its buffer.
proc trunk_feed {block master branch x_list} {
  set y [lindex [[$branch findITerm A] getAvgXY] 2]
  set number 1
  foreach x $x_list {
    set input_net [[$branch findITerm A] getNet]
    set repeater [trunk_buffer $block $master "[$branch getName]_feed_$number" "[$branch getName]_feed_net_$number" \
      $input_net]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect [[$repeater findITerm Y] getNet]
    trunk_place $repeater $x $y
    incr number
  }
}

set weight_x_min ""
set weight_x_max ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {$weight_x_min eq "" || [$box xMin] < $weight_x_min} { set weight_x_min [$box xMin] }
  if {$weight_x_max eq "" || [$box xMax] > $weight_x_max} { set weight_x_max [$box xMax] }
}
if {$weight_x_min eq ""} {
  utl::error FLW 959 "no weight sram"
}
set feed_points [list [expr {$weight_x_min - round(3.0 * [$block getDbUnitsPerMicron])}] \
  [expr {$weight_x_max + round(3.0 * [$block getDbUnitsPerMicron])}]]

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
  if {$side eq "east"} {
    trunk_feed $block $trunk_master $branch $feed_points
  }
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

# Port registers get a branch of their own, so that their spread is that of one small tree. On the spine's tree
# they were 75.6 ps from their mean against the port skew limit of 47.2 ps (run t6s), because the tree's upper
# levels detour round the weight srams. The branch is delayed after the tree to the spine's mean (clock_balance.tcl).

# the registers that the stream and neighbor-link ports reach through logic alone, found forward from the inputs and
# backward from the outputs
proc port_cone {block patterns direction} {
  set registers [dict create]
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    set io [$bterm getIoType]
    if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 956 "no port matches $patterns"
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}
set port_register_names [dict create]
foreach name [concat [port_cone $block {in_axis_* out_axis_tready nbr_data* nbr_valid} forward] \
    [port_cone $block {in_axis_tready out_axis_* nbr_ready} backward]] {
  dict set port_register_names $name 1
}
set port_root [trunk_buffer $block $trunk_master clock_port_root clock_ports $root_net]
set port_net [[$port_root findITerm Y] getNet]
set ::port_register_names {}
set x_sum 0
set y_sum 0
foreach name [dict keys $port_register_names] {
  set iterm [[$block findInst $name] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] ne $spine_net} continue
  $iterm disconnect
  $iterm connect $port_net
  lappend ::port_register_names $name
  lassign [$iterm getAvgXY] found x y
  incr x_sum $x
  incr y_sum $y
}
if {[llength $::port_register_names] == 0} {
  utl::error FLW 957 "no port register on the spine branch"
}
trunk_place $port_root $mux_x $mux_y
utl::info FLW 958 "port branch: [llength $::port_register_names] of [dict size $port_register_names] port registers,\
  centred at [format {%.1f %.1f} [ord::dbu_to_microns [expr {$x_sum / [llength $::port_register_names]}]] \
  [ord::dbu_to_microns [expr {$y_sum / [llength $::port_register_names]}]]] um"

# The weight srams fill 84 um of the spine's 95 um at its centre, so one tree over the whole spine put a high
# branch on both sides of them, whose wire detoured round the srams (59.6 um over its box, 246 ps of skew at SS
# in trial t8). The spine branch is split at the srams' centre line into a west and an east tree, each with its
# own root buffer fed from the spine root, and the two are balanced after the tree (clock_balance.tcl).
set ::spine_split_x [expr {($weight_x_min + $weight_x_max) / 2}]

set half_sums [dict create west {0 0 0} east {0 0 0}]
set half_pins [dict create west {} east {}]
foreach iterm [$spine_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < $::spine_split_x ? "west" : "east"}]
  dict lappend half_pins $side $iterm
  lassign [dict get $half_sums $side] count x_sum y_sum
  dict set half_sums $side [list [expr {$count + 1}] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
}
foreach side {west east} {
  lassign [dict get $half_sums $side] count x_sum y_sum
  if {$count == 0} {
    utl::error FLW 960 "no spine clock pin on the $side side of the weight srams"
  }
  set half_root [trunk_buffer $block $trunk_master clock_spine_$side clock_spine_$side $spine_net]
  set half_net [[$half_root findITerm Y] getNet]
  foreach iterm [dict get $half_pins $side] {
    $iterm disconnect
    $iterm connect $half_net
  }
  # each half's root stands at its pins' centre, so the one long wire is the root's input from the mux
  trunk_place $half_root [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  if {$side eq "east"} {
    trunk_feed $block $trunk_master $half_root $feed_points
  }
  utl::info FLW 961 [format "spine %s tree: %d pins centred at %.1f %.1f um" $side $count \
    [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
}
