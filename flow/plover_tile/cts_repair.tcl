source $::env(TILE_FLOW)/clock_leaves.tcl

# srams and clock gates on the leaf of their own tree nearest to their clock pins; the port branch's leaves are
# left out, since that branch is skewed for the port registers' own paths
set block [ord::get_db_block]
set port_leaf_names [dict create]
foreach name $::port_register_names {
  dict set port_leaf_names [[[$block findInst $name] findITerm CLK] getNet] 1
}
set leaves {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $port_leaf_names $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves $clock [$net getName] [lrange [$iterm getAvgXY] 1 2]
      }
    }
  }
}
dict for {name held} $::held_clock_pins {
  lassign $held term clock
  set iterm [[$block findInst $name] findITerm $term]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf location} [dict get $leaves $clock] {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # The neighbor-list sram's clock pin stands at its north end, 72 um from the nearest leaf buffer, and on that leaf
  # the far flops saw 79.5 ps of clock slew at typical against 60 ps (run t12s). An sram pin that far from its leaf
  # gets a copy of the leaf's buffer beside it, fed from the leaf buffer's own input.
  set leaf_net [$block findNet $best]
  if {[[[$iterm getInst] getMaster] isBlock] && $best_distance > [ord::microns_to_dbu 30.0]} {
    set buffer ""
    foreach other [$leaf_net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_sram"]
    set copy_net [odb::dbNet_create $block "${best}_sram"]
    if {$copy eq "NULL" || $copy_net eq "NULL"} {
      utl::error FLW 989 "cannot create a leaf buffer copy for $name"
    }
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $iterm connect $copy_net
    set master [$buffer getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    utl::info FLW 985 "$name/$term on [$copy getName], a copy of [$buffer getName], which is\
      [format %.1f [ord::dbu_to_microns $best_distance]] um away"
    continue
  }
  $iterm connect $leaf_net
  utl::info FLW 985 "$name/$term on $best, [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# stall clock gates, with the tree's slew at their clock pins, then the trunk's two branches; both before the test
# ports are freed, since scan_en would otherwise reach the gated clock pins as data
source $::env(TILE_FLOW)/size_clock_gates.tcl

# Each sized gate is moved to the centre of its loads, and the weight SRAMs' stall gate and its copy then stood up to
# 49 um from the leaf that they were hung on. That leaf reached 62 x 73 um, and its far flops saw 117.4 ps of clock
# slew at typical against 60 ps (run t14s2). Every gate is hung again on the leaf nearest to where it now stands.
# Splitting that leaf instead put the copy's input wire on the net above, which then reached 177 um and 221.5 ps
# (run t15).
dict for {clock clock_leaves} $leaves {
  dict for {leaf location} $clock_leaves {
    if {![string match clknet_leaf_* $leaf]} continue
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal] || ![string match ICGx* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set best ""
      dict for {other other_location} $clock_leaves {
        if {![string match clknet_leaf_* $other]} continue
        lassign $other_location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne $leaf} {
        $iterm disconnect
        $iterm connect [$block findNet $best]
        utl::info FLW 933 [format "%s/CLK from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] $leaf $best \
          [ord::dbu_to_microns $best_distance]]
      }
    }
  }
}

# The same leaf carried nine large clock gates, and its flops saw 63.4 ps at typical, 90.3 ps at the slow corner on
# placement estimates (run t15). An ICGx8DC clock pin is 5.7 to 6.7 fF and an SDFHx1 one 0.5 fF, so a leaf of 30 flops
# carries 16 fF, and such leaves saw 40 to 44 ps there. A leaf with more than 30 fF of clock pins is halved.
registers_to_leaves $block
split_loaded_leaves $block 30.0
estimate_parasitics -placement

source $::env(TILE_FLOW)/clock_balance.tcl
read_sdc $::env(TILE_SDC)
source $::env(PLOVER_ROOT)/flow/lib/free_test_ports.tcl

# The chains' port nets are new since placement's repair, and those to the north clusters' scan pins cross the spine.
# They are repaired with placement's margin, and by length at the length that the resizer takes for the fastest
# repeated wire.
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
