# The weight srams fill the spine's centre, so the stall or is built twice, once in the strip above them and
# once below, each taking all four requests and driving the two st_stall pins on its own side. A buffer at
# each st_req pin keeps the cluster's output load near the 4 fF that its constraints assume.
set block [ord::get_db_block]
set db [ord::get_db]

proc stall_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# a buffer taken out: its loads move to its input net
proc stall_bypass {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    utl::error FLW 971 "stall net [$output getName] reaches port [$bterm getName]"
  }
  odb::dbNet_destroy $output
}

proc stall_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc stall_place {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# clusters and their stall pins
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    lappend clusters $inst
  }
}
if {[llength $clusters] != 4} {
  utl::error FLW 972 "expected four clusters, found [llength $clusters]"
}

# placement buffers on the requests and below the or come out
foreach cluster $clusters {
  foreach term {st_req st_stall} {
    while {1} {
      set net [[$cluster findITerm $term] getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
        if {$term eq "st_req" && [$iterm isInputSignal]} {
          set buffer [$iterm getInst]
        }
        if {$term eq "st_stall" && [$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} break
      stall_bypass $block $buffer
    }
  }
}

# the or, now driving the st_stall pins straight
set stall_net [[[lindex $clusters 0] findITerm st_stall] getNet]
set stall_or [stall_driver $stall_net]
if {$stall_or eq "NULL" || ![string match OR4* [[$stall_or getMaster] getName]]} {
  utl::error FLW 973 "st_stall is not driven by an OR4"
}
foreach cluster [lrange $clusters 1 end] {
  if {[[$cluster findITerm st_stall] getNet] ne $stall_net} {
    utl::error FLW 974 "[$cluster getName]/st_stall is not on the or's net"
  }
}
set request_nets {}
foreach term {A B C D} {
  lappend request_nets [[$stall_or findITerm $term] getNet]
}
foreach cluster $clusters {
  if {[lsearch -exact $request_nets [[$cluster findITerm st_req] getNet]] < 0} {
    utl::error FLW 975 "[$cluster getName]/st_req does not reach the or"
  }
}

# the strips above and below the weight srams, on the line between the two channels
set weight_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend weight_boxes [$inst getBBox]
  }
}
set sram_x0 [tcl::mathfunc::min {*}[lmap box $weight_boxes {$box xMin}]]
set sram_x1 [tcl::mathfunc::max {*}[lmap box $weight_boxes {$box xMax}]]
set sram_y0 [tcl::mathfunc::min {*}[lmap box $weight_boxes {$box yMin}]]
set sram_y1 [tcl::mathfunc::max {*}[lmap box $weight_boxes {$box yMax}]]
set centre_x [expr {($sram_x0 + $sram_x1) / 2}]
set centre_y [expr {($sram_y0 + $sram_y1) / 2}]
set north_y 0
set south_y [[$block getCoreArea] yMax]
foreach cluster $clusters {
  lassign [stall_location [$cluster findITerm st_stall]] x y
  if {$y > $centre_y} {
    set north_y [expr {max($north_y, $y)}]
  } else {
    set south_y [expr {min($south_y, $y)}]
  }
}
set north_or_y [expr {($sram_y1 + $north_y) / 2}]
set south_or_y [expr {($sram_y0 + $south_y) / 2}]

# strong cells, slvt
set or_master [$db findMaster OR4x2_ASAP7_75t_SL]
set request_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set spine_master [$db findMaster BUFx4f_ASAP7_75t_SL]

# the spine's own stall loads move behind a buffer beside the north or
set spine_net [odb::dbNet_create $block stall_spine]
set spine_buffer [odb::dbInst_create $block $spine_master stall_spine_buffer]
foreach iterm [$stall_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $stall_or || [$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
  $iterm disconnect
  $iterm connect $spine_net
}
[$spine_buffer findITerm A] connect $stall_net
[$spine_buffer findITerm Y] connect $spine_net
stall_place $spine_buffer [expr {$centre_x - 2 * [$or_master getWidth]}] $north_or_y

# north or: the synthesized one, resized
$stall_or swapMaster $or_master
stall_place $stall_or $centre_x $north_or_y
$stall_net rename stall_north

# south or: a copy on the same requests
set south_or [odb::dbInst_create $block $or_master stall_or_south]
set south_net [odb::dbNet_create $block stall_south]
foreach term {A B C D} net $request_nets {
  [$south_or findITerm $term] connect $net
}
[$south_or findITerm Y] connect $south_net
stall_place $south_or $centre_x $south_or_y
foreach cluster $clusters {
  set iterm [$cluster findITerm st_stall]
  lassign [stall_location $iterm] x y
  if {$y < $centre_y} {
    $iterm disconnect
    $iterm connect $south_net
  }
}

# request buffers at the pins, driving both ors
set stall_cells [list $stall_or $south_or $spine_buffer]
foreach cluster $clusters {
  set iterm [$cluster findITerm st_req]
  set pin_net [$iterm getNet]
  set name [string map {u_cluster_ stall_request_} [$cluster getName]]
  set buffer [odb::dbInst_create $block $request_master $name]
  set request_net [odb::dbNet_create $block "${name}_net"]
  foreach load [$pin_net getITerms] {
    if {$load ne $iterm} {
      $load disconnect
      $load connect $request_net
    }
  }
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $request_net
  lassign [stall_location $iterm] x y
  stall_place $buffer $x [expr {$y > $centre_y ? $y - [$request_master getHeight] : $y}]
  lappend stall_cells $buffer
}

# repair keeps its hands off the structure; detailed placement legalizes it with the tree's buffers
foreach inst $stall_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne "stall_spine"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
utl::info FLW 976 [format "stall or at (%.1f, %.1f) and (%.1f, %.1f) um" \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $north_or_y] \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $south_or_y]]
