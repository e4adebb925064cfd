set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CLUSTER_FLOW)/size_clock_gates.tcl
estimate_parasitics -placement

# the tree builder delays the register tree to match the clock gates as they were before sizing, so the
# delay buffers at its root are bypassed one at a time while that brings the registers nearer the gated flops
set gated_pins {}
set tree_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend gated_pins $pin
  } else {
    lappend tree_pins $pin
  }
}
set delay_buffers [lsort -dictionary [lmap cell [get_cells delaybuf_*] {get_full_name $cell}]]
while {1} {
  set gated 0.0
  foreach pin $gated_pins {
    set gated [expr {$gated + [get_property $pin arrival_max_rise]}]
  }
  set gated [expr {$gated / [llength $gated_pins]}]
  set tree 0.0
  foreach pin $tree_pins {
    set tree [expr {$tree + [get_property $pin arrival_max_rise]}]
  }
  set tree [expr {$tree / [llength $tree_pins]}]
  utl::info FLW 964 [format "slow corner mean clock arrival: %.1f ps at gated flops, %.1f ps on the register tree" $gated $tree]
  if {![llength $delay_buffers]} break

  set last [$block findInst [lindex $delay_buffers end]]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  set step [expr {[get_property [get_pins [lindex $delay_buffers end]/Y] arrival_max_rise] -
                  [get_property [get_pins [lindex $delay_buffers end]/A] arrival_max_rise]}]
  if {$tree - $gated < $step / 2} break

  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  set delay_buffers [lrange $delay_buffers 0 end-1]
  estimate_parasitics -placement
}

# a clock pin that must be early gets a buffer of its own beside it, fed from the net above its leaf's parent,
# which clocks it about one leaf buffer earlier than the registers on that leaf
proc clock_one_level_early {iterm leaf name} {
  set block [ord::get_db_block]
  set feed [[$leaf findITerm A] getNet]
  foreach parent [$feed getITerms] {
    if {[$parent isOutputSignal] && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
      set feed [[[$parent getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${name}_buffer"]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "[[$iterm getInst] getName] clocked by ${name}_buffer from [$feed getName]"
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$iterm getInst] [lrange [$iterm getAvgXY] 1 2]
    }
  }
}

# the srams' inputs need 50 ps of hold at every corner and have over 250 ps of setup to spare
set index 0
foreach name $::unclocked_srams {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  clock_one_level_early $iterm $best "sram_clock_$index"
  incr index
}

# st_req has 15% of the period from its register's clock to the pin, while the register's own input has most
# of a cycle to spare
set net [[$block findBTerm st_req] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 965 "no register found behind st_req"
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set register $driver
  } else {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}
set clock_pin [$register findITerm CLK]
foreach iterm [[$clock_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {![string match BUF* [[$leaf getMaster] getName]]} {
  utl::error FLW 966 "[$register getName] is clocked by [$leaf getName], not by a tree buffer"
}
clock_one_level_early $clock_pin $leaf stall_request_clock

# port budgets follow the tree, so the constraints are read again once it is complete
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source $::env(PLOVER_ROOT)/flow/lib/free_test_ports.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
