# feature bank: four srams in a row on the north edge, as two pairs whose pin edges face a common
# channel for the bank controller's registers (MY on the west of each pair, R0 on the east);
# pair h holds srams 2h and 2h+1, which is bank half h

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  utl::error FLW 920 "expected 4 feature bank srams, found [llength $srams]"
}

set master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# register channel inside each pair, equal gaps at both ends and between the pairs
set channel 12.0
set gap [expr {($core_right - $core_left - 4 * $sram_width - 2 * $channel) / 3.0}]
set pair_pitch [expr {2 * $sram_width + $channel + $gap}]

# sram tops flush with the core's north edge, on the row grid
set row_height 0.27
set y [expr {$core_top - $sram_height}]
set y [expr {floor(($y - [ord::dbu_to_microns [$core yMin]]) / $row_height) * $row_height + [ord::dbu_to_microns [$core yMin]]}]

foreach {west east} $srams pair {0 1} {
  set x [expr {$core_left + $gap + $pair * $pair_pitch}]
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
}

foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  utl::info FLW 921 [format "%s %s at (%.3f, %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
