# The routed leaf clknet_leaf_47_clock_spine_west left its three far flops at 67.8 to 72.4 ps of clock slew at the
# slow corner, 59.4 to 64.7 ps at typical against 60 ps, 28 um from a buffer at the leaf's west end (run t16). No other
# register clock pin was over 56.4 ps at the slow corner. A register clock pin over the limit below is moved to the
# nearest other leaf of the spine, and only the two leaf nets on each move are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# spine leaves and their buffers; the port branch is skewed for its own paths and keeps its leaves
set leaves [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_leaf_*_clock_spine_* $name] || [string match *_sram $name]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $name [lrange [$iterm getAvgXY] 1 2]
    }
  }
}

set slew_limit $::env(ECO_CLOCK_SLEW)
set moves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || ![dict exists $leaves [$net getName]]} {
    utl::warn FLW 931 [format "%s at %.1f ps is not on a spine leaf and stays" [get_full_name $pin] $slew]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf location} $leaves {
    if {$leaf eq [$net getName]} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lappend moves [list $iterm [$net getName] $best]
  utl::info FLW 932 [format "%s at %.1f ps from %s to %s, %.1f um from its buffer" [get_full_name $pin] $slew \
    [$net getName] $best [ord::dbu_to_microns $best_distance]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental

set changed_nets [dict create]
foreach move $moves {
  lassign $move iterm from to
  $iterm disconnect
  $iterm connect [$block findNet $to]
  dict set changed_nets $from 1
  dict set changed_nets $to 1
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "[llength $moves] clock pins moved, [dict size $changed_nets] leaf nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 929 "unrouted nets after the clock ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
