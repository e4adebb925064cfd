# Slew and hold ECO on a routed block, as a stage of its own: the routed database and its extracted parasitics in,
# a new routed database of the flow variant eco out, whose final report, GDS and views then follow as for the base.
# Only new and resized cells move, and only the nets on their pins and beside them are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_db $::env(ECO_SOURCE_DB)
set source_spef $::env(ECO_SOURCE_SPEF)
set margin $::env(ECO_HOLD_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]

read_db $source_db
set block [ord::get_db_block]

# A database written by an earlier round holds fillers tied to the supply, and removing them once parasitics are
# estimated marks the supply nets' parasitics invalid, which stops the first repair on EST-0104 (inconsistent
# parasitics state; the tile's functional round on its capture-mode round). With ECO_FILLERS_FIRST they go first.
if {[info exists ::env(ECO_FILLERS_FIRST)]} {
  remove_fillers
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLOVER_ROOT)/flow/lib/free_test_ports.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# With ECO_PLACEMENT_ESTIMATES, every net gets a placement estimate before the extracted parasitics replace it, so
# that the nets which the repair creates are timed on their length. Without it they are timed on wire load models
# (EST-0027), and the tile's round put a BUFx2 at either end of a 162 um run over a cluster (run t12s).
if {[info exists ::env(ECO_PLACEMENT_ESTIMATES)]} {
  estimate_parasitics -placement
}
foreach corner {slow fast} {
  read_spef -corner $corner $source_spef
}

# The port budgets' reference register is chosen as the constraints are read, which was before any parasitics, so
# with ECO_SDC_AFTER_PARASITICS they are read again on the extracted ones. On the tile's placed tree the first choice
# stood 78 ps off the mean and read -69 ps on paths that pass by 20 ps. The parasitics are read once more after them,
# since a port load set after the parasitics is timed wrongly.
if {[info exists ::env(ECO_SDC_AFTER_PARASITICS)]} {
  read_sdc $::env(ECO_SDC)
  source $::env(PLOVER_ROOT)/flow/lib/free_test_ports.tcl
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $source_spef
  }
}

proc hold_summary {when} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    utl::info FLW 940 "$when: hold at $corner, [llength $paths] endpoints under 0 ps, worst $worst"
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
hold_summary "before"

# every cell as it stands, so that the changed ones can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental

# slew first, then setup, which the cluster leaves to this stage, then hold with a margin for the few ps by which
# flat timing reads a block's hold worse than the block alone
repair_design -slew_margin $slew_margin -verbose

# The resizer's repair_design left eight pins of one net at 322 ps of slew at FF against 320 ps (run s6), and did
# so again with a 10% margin (run s7): it counted the net as repaired and changed nothing. With ECO_SLEW_CORNERS,
# the driver of each net still over its limit at one of those corners is sized up one step at a time, to the
# next larger cell of the same function and threshold flavor.
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc size_up {inst} {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  regexp {_ASAP7_75t_(\w+)$} $name -> flavor
  set area [get_property $cell area]
  set best ""
  foreach candidate [get_lib_cells */*_ASAP7_75t_$flavor] {
    set candidate_name [get_name $candidate]
    if {![sta::equiv_cells $cell $candidate]} continue
    set unused 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate_name]} { set unused 1 }
    }
    if {$unused} continue
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($best eq "" || $candidate_area < $best_area)} {
      set best $candidate_name
      set best_area $candidate_area
    }
  }
  if {$best eq ""} {
    return ""
  }
  replace_cell $inst $best
  return $best
}
if {[info exists ::env(ECO_SLEW_CORNERS)]} {
  foreach corner $::env(ECO_SLEW_CORNERS) {
    for {set pass 1} {$pass <= 4} {incr pass} {
      set drivers [dict create]
      foreach name [slew_violators $corner] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
          dict set drivers [get_name [get_cells -of_objects $driver]] 1
        }
      }
      if {[dict size $drivers] == 0} break
      foreach name [dict keys $drivers] {
        set inst [get_cells $name]
        set from [get_property $inst ref_name]
        set to [size_up $inst]
        utl::info FLW 933 "slew at $corner, pass $pass: $name $from to [expr {$to eq {} ? {no larger cell} : $to}]"
      }
    }
    set left [llength [slew_violators $corner]]
    utl::info FLW 932 "slew at $corner: $left pins over their limit after sizing"
  }
}

# Sizing the accumulate_first driver up (round 5) rerouted its 62-pin net and left 21 pins over the limit (run s9).
# With ECO_SLEW_SPLIT_CORNERS, the loads of a net still over its limit at one of those corners that lie nearer the
# over-limit pins than the driver move to a new buffer of the driver's flavor at their centre, so the driver
# keeps a lighter net and the far group gets a short one.
proc split_far_loads {corner} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name [slew_violators $corner] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
  }
  set count 0
  dict for {net_name pin_names} $groups {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4} {
      utl::warn FLW 934 "slew at $corner: net $net_name has no driver or too few loads to split"
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far_x 0
    set far_y 0
    foreach name $pin_names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] - x y
      set far_x [expr {$far_x + $x / double([llength $pin_names])}]
      set far_y [expr {$far_y + $y / double([llength $pin_names])}]
    }
    set moved {}
    set centre_x 0
    set centre_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend moved $iterm
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
      }
    }
    if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
      utl::warn FLW 935 "slew at $corner: no load group to split from net $net_name"
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> flavor
    while {[$block findInst "slew_split_$count"] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavor] "slew_split_$count"]
    set far_net [odb::dbNet_create $block "slew_split_net_$count"]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {round($centre_x / [llength $moved])}] [expr {round($centre_y / [llength $moved])}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells "slew_split_$count"]
    utl::info FLW 936 "slew at $corner: [llength $moved] of [llength $loads] loads of $net_name moved to slew_split_$count"
    incr count
  }
}
if {[info exists ::env(ECO_SLEW_SPLIT_CORNERS)]} {
  foreach corner $::env(ECO_SLEW_SPLIT_CORNERS) {
    split_far_loads $corner
  }
}

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
hold_summary "after the repair, estimates on the changed nets"

# cells that kept their master hold still while the new and resized ones are legalized, a site clear on either
# side of each: a new cell that abuts a scan flop covers the access points of its SE and SI pins, and the
# router then stops on that flop (DRT-1231, run c9)
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# the nets on new, resized or moved cells lose their wires and are routed again, and so do those of the cells
# beside them
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  lappend changed_cells $inst
}
set changed_nets [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set neighbours [list $inst]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
      lappend neighbours $other
    }
  }
  foreach cell $neighbours {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # With ECO_NEIGHBOUR_PINS set, a wider net that only passes a neighbour keeps its wires. The cluster's
      # second round rerouted a 62-pin net of this kind and its far end lost 23.8 ps (run s5).
      if {$cell ne $inst && [info exists ::env(ECO_NEIGHBOUR_PINS)] &&
          [llength [$net getITerms]] > $::env(ECO_NEIGHBOUR_PINS)} continue
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 942 "[llength $changed_cells] new, resized or moved cells, [dict size $changed_nets] nets on them and beside them to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 943 "unrouted nets after the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
