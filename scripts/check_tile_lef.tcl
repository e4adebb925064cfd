proc stop {text} {
  puts "FAIL tile lef: $text"
  exit 1
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc extent {boxes} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return "[microns $x0] [microns $y0] [microns $x1] [microns $y1]"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0]
    && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc shape_text {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return "$name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

proc plural {count word} {
  expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

foreach name {LEF_CHECK_DB LEF_CHECK_LEF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file isfile $env($name)]} {
    stop "no file at $env($name)"
  }
}

# database
if {[catch {read_db $env(LEF_CHECK_DB)} message]} {
  stop "$env(LEF_CHECK_DB) not read: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$env(LEF_CHECK_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
puts "database: $env(LEF_CHECK_DB) ([$block getName]), die [microns [$die dx]] x [microns [$die dy]] um"

# reserved bands, in the macro's own coordinates
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7"} {
    lappend bands [list [expr {[$box xMin] - $die_x0}] [expr {[$box yMin] - $die_y0}] \
      [expr {[$box xMax] - $die_x0}] [expr {[$box yMax] - $die_y0}]]
  }
}
if {![llength $bands]} {
  stop "no M7 obstructions in $env(LEF_CHECK_DB) to take as reserved bands"
}
set bands [lsort -integer -index 0 $bands]

# abstract
set libraries [$db getLibs]

# The parser drops a shape on an unknown layer with only a warning, so any warning from it counts as a failed read.
utl::teeStringBegin
set failed [catch {read_lef -library $env(LEF_CHECK_LEF)} message]
set log [utl::teeStringEnd]
if {$failed} {
  stop "$env(LEF_CHECK_LEF) not read: $message"
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $log]
if {[llength $warnings]} {
  stop "$env(LEF_CHECK_LEF) read with [plural [llength $warnings] warning], first: [lindex $warnings 0]"
}
set master NULL
foreach library [$db getLibs] {
  if {[lsearch -exact $libraries $library] < 0} {
    set master [$library findMaster plover_tile]
  }
}
if {$master eq "NULL"} {
  stop "no macro plover_tile in $env(LEF_CHECK_LEF)"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  stop "SIZE [microns [$master getWidth]] BY [microns [$master getHeight]] differs from the die,\
    [microns [$die dx]] x [microns [$die dy]] um"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
  stop "ORIGIN [microns $origin_x] [microns $origin_y], the check expects 0 0"
}
puts "abstract: $env(LEF_CHECK_LEF), macro plover_tile [microns [$master getWidth]] x [microns [$master getHeight]] um"

set problems {}

# obstructions by layer
set obstructed [dict create]
foreach box [$master getObstructions] {
  if {[$box isVia]} {
    stop "a via in the obstructions at [microns [$box xMin]] [microns [$box yMin]], which the check does not judge"
  }
  set layer [$box getTechLayer]
  dict lappend obstructed [$layer getNumber] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach number [lsort -integer [dict keys $obstructed]] {
  set rectangles {}
  foreach entry [dict get $obstructed $number] {
    set layer_name [lindex $entry 0]
    lappend rectangles [lrange $entry 1 end]
  }
  puts "obstructed $layer_name: [plural [llength $rectangles] rectangle], extent [extent $rectangles] um"
}

# m7 over the reserved bands
set m7 [[[$db getTech] findLayer M7] getNumber]
set m7_rectangles {}
if {[dict exists $obstructed $m7]} {
  foreach entry [dict get $obstructed $m7] {
    lappend m7_rectangles [lrange $entry 1 end]
  }
}
set covered {}
foreach rectangle $m7_rectangles {
  set hits {}
  foreach band $bands {
    if {[overlaps $rectangle $band]} {
      lappend hits $band
      lappend covered $band
    }
  }
  if {[llength $hits]} {
    lassign [lindex $hits 0] x0 y0 x1 y1
    set text "M7 obstruction [join [lmap value $rectangle {microns $value}]] um overlaps"
    if {[llength $hits] == 1} {
      lappend problems "$text the reserved band at x [microns $x0] to [microns $x1] um"
    } else {
      lappend problems "$text [llength $hits] reserved bands, the first at x [microns $x0] to [microns $x1] um"
    }
  }
}
set open {}
set widths {}
foreach band $bands {
  if {[lsearch -exact $covered $band] < 0} {
    lassign $band x0 y0 x1 y1
    lappend open "[microns $x0]-[microns $x1]"
    lappend widths [expr {$x1 - $x0}]
  }
}
set line "open on M7: [llength $open] of [plural [llength $bands] {reserved band}]"
if {[llength $widths]} {
  set widths [lsort -integer $widths]
  if {[lindex $widths 0] == [lindex $widths end]} {
    append line ", width [microns [lindex $widths 0]] um"
  } else {
    append line ", width [microns [lindex $widths 0]] to [microns [lindex $widths end]] um"
  }
  append line ", x [join $open {, }]"
}
puts $line

# supply pins
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {[lsearch -exact $supplies $name] < 0} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend problems "no supply pin $name (USE $use)"
    } else {
      lappend problems "$name is USE [$mterm getSigType], not $use"
    }
  }
}
foreach name [lsort $supplies] {
  set mterm [$master findMTerm $name]
  set shapes [dict create]
  set rectangles {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      dict incr shapes [lindex [shape_text $box] 0]
      lappend rectangles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $rectangles]} {
    lappend problems "$name has no shape"
    puts "supply $name ([$mterm getSigType]): no shape"
    continue
  }
  set counts {}
  dict for {layer_name count} $shapes {
    lappend counts "[plural $count shape] on $layer_name"
  }
  puts "supply $name ([$mterm getSigType]): [join $counts {, }], extent [extent $rectangles] um"
}

# signal pins by edge
set edges [dict create west 0 south 0 both 0 off 0]
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {VDD VSS}} {
    continue
  }
  incr signals
  set west 1
  set south 1
  set stray {}
  set shapes 0
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set on_west [expr {[$box xMin] <= 0}]
      set on_south [expr {[$box yMin] <= 0}]
      if {!$on_west} { set west 0 }
      if {!$on_south} { set south 0 }
      if {!$on_west && !$on_south && $stray eq ""} {
        set stray [shape_text $box]
      }
    }
  }
  if {!$shapes} {
    lappend problems "signal pin [$mterm getName] has no shape"
    dict incr edges off
  } elseif {$stray ne ""} {
    lappend problems "signal pin [$mterm getName] has a shape off the west and south edges, $stray"
    dict incr edges off
  } elseif {$west} {
    dict incr edges west
  } elseif {$south} {
    dict incr edges south
  } else {
    dict incr edges both
  }
}
set line "signal pins: $signals, west [dict get $edges west], south [dict get $edges south]"
if {[dict get $edges both]} {
  append line ", split over both [dict get $edges both]"
}
if {[dict get $edges off]} {
  append line ", elsewhere [dict get $edges off]"
}
puts $line
if {!$signals} {
  lappend problems "no signal pins"
}

# verdict
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL tile lef: $problem"
  }
  exit 1
}
puts "PASS tile lef: M7 open over [llength $open] of [plural [llength $bands] {reserved band}],\
  VDD and VSS present, [plural $signals {signal pin}] on the west and south edges"
