# Rows cut to less than MIN_ROW_WIDTH um between a macro's halo and the next one hold end caps only, and no M5 strap
# reaches their rails, so the grid check finds those caps unpowered (PSM-0069). Such rows are removed with their
# physical cells and rails; a logic cell in one stops the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_width [expr {round($::env(MIN_ROW_WIDTH) * $dbu)}]

set narrow {}
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $min_width} {
    lappend narrow $row
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getName]]
  }
}

set removed 0
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![dict exists $spans [$cell yMin]]} continue
  foreach span [dict get $spans [$cell yMin]] {
    lassign $span x0 x1 y1 row_name
    if {[$cell xMin] < $x0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      utl::error FLW 960 "logic cell [$inst getName] ($master) in row $row_name, narrower than $::env(MIN_ROW_WIDTH) um"
    }
    odb::dbInst_destroy $inst
    incr removed
    break
  }
}
foreach row $narrow {
  odb::dbRow_destroy $row
}

# on a database with its grid built, the rails that followed those rows go too; before the grid there are none
set rails 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] - [$wire xMin] >= $min_width || [$wire yMax] - [$wire yMin] >= $min_width} continue
      if {[$wire isVia]} {
        # the M1 to M2 via arrays along the rails
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[$wire getWireShapeType] ne "FOLLOWPIN" || [[$via getBottomLayer] getName] ne "M1"} continue
      } elseif {[[$wire getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      odb::dbSBox_destroy $wire
      incr rails
    }
  }
}
utl::info FLW 961 "[llength $narrow] rows narrower than $::env(MIN_ROW_WIDTH) um removed with $removed physical cells and $rails rail segments and vias"
