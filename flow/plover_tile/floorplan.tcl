set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# clusters
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    lappend clusters [$inst getName]
  }
}
set clusters [lsort -dictionary $clusters]
if {[llength $clusters] != 4} {
  utl::error FLW 901 "expected four plover_cluster instances, found [llength $clusters]"
}

set cluster_master [[$block findInst [lindex $clusters 0]] getMaster]
set cluster_width [expr {[$cluster_master getWidth] / double($dbu)}]
set cluster_height [expr {[$cluster_master getHeight] / double($dbu)}]

# macro origins start from a common multiple of the m5 track and the site width
set column_grid 0.432
set row_grid 0.27
set west_x [expr {ceil(($core_x0 + $::env(TILE_IO_COLUMN)) / $column_grid) * $column_grid}]
set south_y $core_y0

# east and north clusters flush with the core, so the rounding of the outline goes into the channel and the spine
# the east ones start a track inside, since place_macro may move them up to a track to bring their pins on track
set east_x [expr {$core_x1 - $cluster_width - 0.048}]
set north_y [expr {floor(($core_y1 - $cluster_height) / $row_grid + 1e-6) * $row_grid}]
set cluster_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y MY] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y R180]]
foreach name $clusters place $cluster_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# place_macro puts the pins on track, so the spine and channel are taken from where the clusters landed
set north_west [[$block findInst [lindex $clusters 0]] getBBox]
set south_east [[$block findInst [lindex $clusters 3]] getBBox]
if {[$south_east xMax] > [$core xMax] || [$north_west yMax] > [$core yMax]} {
  utl::error FLW 902 "clusters of [format %.3f $cluster_width] x [format %.3f $cluster_height] um do not fit the core; widen DIE_AREA"
}
set spine_y0 [expr {[$south_east yMax] / double($dbu)}]
set spine_y1 [expr {[$north_west yMin] / double($dbu)}]
set spine_centre_y [expr {($spine_y0 + $spine_y1) / 2.0}]
set channel_x0 [expr {[$north_west xMax] / double($dbu)}]
set channel_x1 [expr {[$south_east xMin] / double($dbu)}]
set channel_centre_x [expr {($channel_x0 + $channel_x1) / 2.0}]

# sram origins sit on a common multiple of the row and the m4 track, so their m4 pins land on track
set sram_grid 2.16

# weight srams back to back at the spine centre, pins facing away from each other
set weight_srams {}
set list_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend weight_srams [$inst getName] }
    fakeram7_2048x39 { lappend list_srams [$inst getName] }
  }
}
set weight_srams [lsort -dictionary $weight_srams]
if {[llength $weight_srams] != 2 || [llength $list_srams] != 1} {
  utl::error FLW 903 "expected two weight srams and one neighbor-list sram, found [llength $weight_srams] and [llength $list_srams]"
}

set weight_master [[$block findInst [lindex $weight_srams 0]] getMaster]
set weight_width [expr {[$weight_master getWidth] / double($dbu)}]
set weight_height [expr {[$weight_master getHeight] / double($dbu)}]
set weight_y [expr {round(($spine_centre_y - $weight_height / 2.0) / $sram_grid) * $sram_grid}]
set weight_x0 [expr {round(($channel_centre_x - $::env(TILE_SRAM_GAP) / 2.0 - $weight_width) / $column_grid) * $column_grid}]
set weight_x1 [expr {$weight_x0 + $weight_width + $::env(TILE_SRAM_GAP)}]
place_macro -macro_name [lindex $weight_srams 0] -location [list $weight_x0 $weight_y] -orientation R0
place_macro -macro_name [lindex $weight_srams 1] -location [list $weight_x1 $weight_y] -orientation MY

# neighbor-list sram in the west column, pins facing the spine
set list_master [[$block findInst [lindex $list_srams 0]] getMaster]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set list_height [expr {[$list_master getHeight] / double($dbu)}]
set list_x [expr {floor(($channel_x0 - $cluster_width - $::env(TILE_LIST_GAP) - $list_width) / $column_grid) * $column_grid}]
set list_y [expr {round(($spine_centre_y - $list_height / 2.0) / $sram_grid) * $sram_grid}]
if {$list_x < $core_x0 + 2.0} {
  utl::error FLW 904 "the west column is too narrow for the neighbor-list sram"
}
place_macro -macro_name [lindex $list_srams 0] -location [list $list_x $list_y] -orientation MY

# hold the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# reserved m7 bands for the chip's north-south buses, a third of each band period
# The sign-off analysis draws each cluster's power at the middle of its M6 supply pins, so the tile's M7 straps must
# stand on the clusters' centre columns. The bands are shifted so that the west and east centre columns both lie in
# the middle of a free stretch, where the grid puts its straps.
set m7 [$tech findLayer M7]
set band_period [expr {($core_x1 - $core_x0) / $::env(TILE_M7_BANDS)}]
set west_centre [expr {([$north_west xMin] + [$north_west xMax]) / 2.0 / $dbu}]
set east_centre [expr {([$south_east xMin] + [$south_east xMax]) / 2.0 / $dbu}]
set centre_step [expr {fmod($east_centre - $west_centre, $band_period)}]
set band_phase [expr {fmod($west_centre + $centre_step / 2.0 - $band_period / 3.0 - $core_x0, $band_period)}]
for {set band -1} {$band < $::env(TILE_M7_BANDS)} {incr band} {
  set x0 [expr {max([$core xMin], round(($core_x0 + $band_phase + ($band + 2.0 / 3.0) * $band_period) * $dbu))}]
  set x1 [expr {min([$core xMax], round(($core_x0 + $band_phase + ($band + 1.0) * $band_period) * $dbu))}]
  if {$x1 > $x0} {
    odb::dbObstruction_create $block $m7 $x0 [$core yMin] $x1 [$core yMax]
  }
}

# pin regions; the placement's pin step places the pins again and reads the same file first
source $::env(TILE_FLOW)/pin_constraints.tcl

# the pins of the channel and of the chains use both vertical layers below M6
place_pins -hor_layers M6 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude right:*

utl::info FLW 905 [format "spine %.2f to %.2f um, channel %.2f to %.2f um, m7 band period %.3f um from %.3f um" \
  $spine_y0 $spine_y1 $channel_x0 $channel_x1 $band_period [expr {$core_x0 + $band_phase}]]
