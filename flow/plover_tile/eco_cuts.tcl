# The router does not know the deck's corner rule for V1 (V1.S.2, 23 nm between the corners of two cuts with M2 end
# caps). Its pin access on two ICGx*DC clock gates put a clock leaf's V1 18 nm from the corner of a cut inside the
# gate, which the sign-off deck flagged on layout t17. Every V1 of a route that comes diagonally closer than that to a
# cut drawn in a cell is found here, its net loses its wires and is routed again with a V1 blockage over the old cut,
# and the blockages are removed before the database is written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cut_layer [$tech findLayer V1]
set corner_limit [ord::microns_to_dbu 0.023]
set bucket [ord::microns_to_dbu 1.0]

# cell cuts
proc master_cuts {master layer} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set masters [dict create]
set cell_cuts [dict create]
set cell_cut_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    dict set masters $name [master_cuts $master $cut_layer]
  }
  set boxes [dict get $masters $name]
  if {[llength $boxes] == 0} continue
  set outline [$inst getBBox]
  set x0 [$outline xMin]
  set y0 [$outline yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    switch $orient {
      R0 { set placed [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
      MX { set placed [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
      MY { set placed [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
      R180 { set placed [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
      default { utl::error FLW 957 "[$inst getName] has orientation $orient" }
    }
    dict lappend cell_cuts "[expr {[lindex $placed 0] / $bucket}],[expr {[lindex $placed 1] / $bucket}]" $placed
    incr cell_cut_count
  }
}
utl::info FLW 950 "$cell_cut_count V1 cuts inside cells of [llength [dict keys $masters]] masters"

# route cuts that come too close to a cell cut at a corner
proc close_cuts {block layer cell_cuts bucket limit nets} {
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == 12} break
      if {$opcode == 4 || $opcode == 5} {
        lassign [$decoder getPoint] x y
        continue
      }
      if {$opcode != 7} continue
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        lassign $cut x1 y1 x2 y2
        foreach column [list [expr {$x1 / $bucket - 1}] [expr {$x1 / $bucket}] [expr {$x1 / $bucket + 1}]] {
          foreach row [list [expr {$y1 / $bucket - 1}] [expr {$y1 / $bucket}] [expr {$y1 / $bucket + 1}]] {
            if {![dict exists $cell_cuts "$column,$row"]} continue
            foreach other [dict get $cell_cuts "$column,$row"] {
              lassign $other u1 v1 u2 v2
              set dx [expr {max($u1 - $x2, $x1 - $u2)}]
              set dy [expr {max($v1 - $y2, $y1 - $v2)}]
              if {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $limit * $limit} {
                lappend found [list $net $cut $other]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend signal_nets $net
  }
}
set found [close_cuts $block $cut_layer $cell_cuts $bucket $corner_limit $signal_nets]
set nets [dict create]
foreach item $found {
  lassign $item net cut other
  utl::info FLW 951 [format "%s: V1 at (%.3f %.3f) is diagonal to a cell cut at (%.3f %.3f)" [$net getName] \
    [ord::dbu_to_microns [lindex $cut 0]] [ord::dbu_to_microns [lindex $cut 1]] \
    [ord::dbu_to_microns [lindex $other 0]] [ord::dbu_to_microns [lindex $other 1]]]
  dict set nets [$net getName] $net
}
utl::info FLW 952 "[llength $found] route cuts too close to a cell cut, on [dict size $nets] nets"

source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental

set blockages {}
foreach item $found {
  lassign [lindex $item 1] x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block $cut_layer $x1 $y1 $x2 $y2]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 953 "unrouted nets after the cut ECO's detailed route"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set left [close_cuts $block $cut_layer $cell_cuts $bucket $corner_limit [dict values $nets]]
if {[llength $left] > 0} {
  foreach item $left {
    lassign $item net cut other
    utl::warn FLW 954 [format "%s: V1 at (%.3f %.3f) still diagonal to a cell cut" [$net getName] \
      [ord::dbu_to_microns [lindex $cut 0]] [ord::dbu_to_microns [lindex $cut 1]]]
  }
  utl::error FLW 955 "[llength $left] route cuts still too close to a cell cut after the reroute"
}
utl::info FLW 956 "[dict size $nets] nets routed again, no route cut left too close to a cell cut on them"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
