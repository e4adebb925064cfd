# Regions of the tile's pins, read by the floorplan and again by the placement's pin step (PRE_IO_PLACEMENT_TCL),
# which places the pins anew and would otherwise drop them. The clusters are placed by then.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    lappend clusters [$inst getName]
  }
}
set clusters [lsort -dictionary $clusters]
if {[llength $clusters] != 4} {
  utl::error FLW 907 "expected four plover_cluster instances, found [llength $clusters]"
}
set north_west [[$block findInst [lindex $clusters 0]] getBBox]
set south_east [[$block findInst [lindex $clusters 3]] getBBox]
set spine_y0 [expr {[$south_east yMax] / double($dbu)}]
set spine_y1 [expr {[$north_west yMin] / double($dbu)}]
set channel_x0 [expr {[$north_west xMax] / double($dbu)}]
set channel_x1 [expr {[$south_east xMin] / double($dbu)}]

# streams, neighbor link, clock and reset on the west edge within the spine, on m6 so they pass over the neighbor-list sram
set west_pins [get_ports {in_axis_* out_axis_* nbr_* clk rst_n}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" [expr {$spine_y0 + 2.0}] [expr {$spine_y1 - 2.0}]]

# ring, clocks and test controls on the south edge in the channel between the south clusters
set channel_pins [get_ports {ring_* scan_clk scan_en test_mode}]
set_io_pin_constraint -pin_names $channel_pins -region [format "bottom:%.3f-%.3f" [expr {$channel_x0 + 1.0}] [expr {$channel_x1 - 1.0}]]

# The ports of the chains through the clusters stand on the south edge right under the clusters' scan pins, which sit
# at the outer end of each cluster's pin row, and in the nearest stretch of M7 that the reserved bands leave free: the
# wire runs straight up over the south cluster on M7 to the spine, as the floorplan allows for test signals. From the
# channel between the south clusters the same chains ran about 310 um along the spine's crowded edge on M2 to M4, and
# missed the functional port budgets by up to 555 ps at global route (run t4).
proc scan_pin_span {inst} {
  set x0 ""
  set x1 ""
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x0 eq "" || $x < $x0} { set x0 $x }
    if {$x1 eq "" || $x > $x1} { set x1 $x }
  }
  return [list $x0 $x1]
}
set band_period_dbu [expr {($core_x1 - $core_x0) / $::env(TILE_M7_BANDS) * $dbu}]
foreach side {west east} members {{0 2} {1 3}} {
  set pins_x0 ""
  set pins_x1 ""
  foreach member $members {
    lassign [scan_pin_span [$block findInst [lindex $clusters $member]]] x0 x1
    if {$pins_x0 eq "" || $x0 < $pins_x0} { set pins_x0 $x0 }
    if {$pins_x1 eq "" || $x1 > $pins_x1} { set pins_x1 $x1 }
  }
  set centre [expr {($pins_x0 + $pins_x1) / 2.0}]
  # the free part of the band period nearest the pins, 1.5 um in from the reserved bands on either side
  set best ""
  for {set band 0} {$band < $::env(TILE_M7_BANDS)} {incr band} {
    set free0 [expr {[$core xMin] + $band * $band_period_dbu + 1.5 * $dbu}]
    set free1 [expr {[$core xMin] + ($band + 2.0 / 3.0) * $band_period_dbu - 1.5 * $dbu}]
    set distance [expr {$centre < $free0 ? $free0 - $centre : ($centre > $free1 ? $centre - $free1 : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $free0 $free1]
    }
  }
  lassign $best distance free0 free1
  set side_pins {}
  foreach member $members {
    for {set chain [expr {8 * $member}]} {$chain < 8 * $member + 8} {incr chain} {
      lappend side_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
  }
  set_io_pin_constraint -pin_names $side_pins -region [format "bottom:%.3f-%.3f" [expr {$free0 / $dbu}] [expr {$free1 / $dbu}]]
  utl::info FLW 906 [format "%s chain ports from %.3f to %.3f um, clusters' scan pins at %.3f to %.3f um" \
    $side [expr {$free0 / $dbu}] [expr {$free1 / $dbu}] [expr {$pins_x0 / double($dbu)}] [expr {$pins_x1 / double($dbu)}]]
}

# the top's own chains on the south edge of the west column
set chain_pins {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend chain_pins [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -pin_names $chain_pins -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + 1.0}] [expr {[$north_west xMin] / double($dbu) - 2.0}]]
