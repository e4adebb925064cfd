proc stop {text} {
  puts "FAIL layout tables: $text"
  exit 1
}

foreach name {TABLES_CLUSTER_DB TABLES_TILE_DB TABLES_TILE_LEF TABLES_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set cluster_path $::env(TABLES_CLUSTER_DB)
set tile_path $::env(TABLES_TILE_DB)
set lef_path $::env(TABLES_TILE_LEF)
set output_path $::env(TABLES_OUTPUT)
set cluster_record_path [file join [file dirname $cluster_path] scan_chains.txt]
set tile_record_path [file join [file dirname $tile_path] scan_chains.txt]
foreach path [list $cluster_path $tile_path $lef_path $cluster_record_path $tile_record_path] {
  if {![file isfile $path]} {
    stop "no input $path"
  }
}

# pins of one group more than this far apart along an edge go into separate rows
set pin_gap 10.0

# text helpers

proc um {value} {
  format "%.${::digits}f" [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  return "[um [$box xMin]], [um [$box yMin]] to [um [$box xMax]], [um [$box yMax]]"
}

proc size_text {width height} {
  return "[um $width] x [um $height]"
}

proc plain {name} {
  string map {\\ ""} $name
}

proc literal {name} {
  return "``[plain $name]``"
}

proc thousands {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

proc def_orientation {orientation} {
  dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} $orientation
}

proc range_text {low high} {
  if {$low == $high} {
    return $low
  }
  return "$low to $high"
}

# a list-table from a caption, a header row and the body rows; an empty body fails
proc table {caption header rows} {
  if {![llength $rows]} {
    stop "the table '$caption' is empty"
  }
  set lines [list ".. list-table:: $caption" "   :header-rows: 1" ""]
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      set item [expr {$first ? "   * -" : "     -"}]
      lappend lines [expr {$cell eq "" ? $item : "$item $cell"}]
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

# the manual includes each part by its markers
proc part {marker tables} {
  concat [list ".. begin $marker" ""] $tables [list ".. end $marker" ""]
}

proc read_database {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "$path is not readable: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  return $database
}

proc source_name {block path} {
  return "[$block getName]/[file tail [file dirname $path]]/[file tail $path]"
}

# outline and macros

proc outline_row {block} {
  set die [$block getDieArea]
  list [literal [$block getName]] [box_text $die] [size_text [$die dx] [$die dy]] [box_text [$block getCoreArea]]
}

proc macro_rows {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getMaster] getName] [plain [$inst getName]] $inst]
    }
  }
  set rows {}
  foreach entry [lsort -dictionary -index 1 [lsort -dictionary -index 0 $macros]] {
    lassign $entry master name inst
    if {![$inst isPlaced]} {
      stop "macro $name is not placed"
    }
    set box [$inst getBBox]
    lappend rows [list [literal $name] [literal $master] [um [$box xMin]] [um [$box yMin]] \
      [size_text [$box getDX] [$box getDY]] [def_orientation [$inst getOrient]]]
  }
  return $rows
}

# signal pins: each bus is a group, and single-bit ports group by their first word

proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc bit_ranges {name bits} {
  set ranges {}
  set bits [lsort -integer -decreasing $bits]
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [list $high $low]
    set high $bit
    set low $bit
  }
  lappend ranges [list $high $low]
  set texts {}
  foreach range $ranges {
    lassign $range high low
    lappend texts [expr {$high == $low ? "``$name\[$high\]``" : "``$name\[$high:$low\]``"}]
  }
  join $texts ", "
}

proc pin_rows {block} {
  set tech [[[$block getChip] getDb] getTech]
  set die [$block getDieArea]
  set singles {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend singles [lindex [split $name _] 0] $name
    }
  }

  set groups {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      stop "pin $name of [$block getName] is not placed"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set group [list bus $base]
      set member $bit
    } else {
      set word [lindex [split $name _] 0]
      set group [expr {[llength [dict get $singles $word]] > 1 ? [list ports $word] : [list ports $name]}]
      set member $name
    }
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    set box [[lindex $pins 0] getBBox]
    set edge [pin_edge $box $die]
    set position [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend groups [list $edge {*}$group] [list $position $member [dict keys $layers]]
  }

  set runs {}
  dict for {key pins} $groups {
    set run {}
    set last ""
    foreach pin [lsort -integer -index 0 $pins] {
      if {$last ne "" && [lindex $pin 0] - $last > $::pin_gap * $::dbu} {
        lappend runs [list $key $run]
        set run {}
      }
      lappend run $pin
      set last [lindex $pin 0]
    }
    lappend runs [list $key $run]
  }

  set edge_order {west 0 south 1 east 2 north 3 inside 4}
  set sorted {}
  foreach run $runs {
    lassign $run key pins
    lappend sorted [list [dict get $edge_order [lindex $key 0]] [lindex $pins 0 0] $key $pins]
  }
  set rows {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
    lassign $entry order start key pins
    lassign $key edge kind name
    set members {}
    set layers {}
    foreach pin $pins {
      lappend members [lindex $pin 1]
      foreach layer [lindex $pin 2] {
        dict set layers $layer [[$tech findLayer $layer] getNumber]
      }
    }
    if {$kind eq "bus"} {
      set ports [bit_ranges $name $members]
    } else {
      set ports [join [lmap member [lsort -dictionary $members] {literal $member}] ", "]
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    lappend rows [list $ports $edge [join [dict keys [lsort -stride 2 -integer -index 1 $layers]] ", "] \
      "$axis [range_text [um [lindex $pins 0 0]] [um [lindex $pins end 0]]]" [llength $pins]]
  }
  return $rows
}

# reserved m7 bands

proc band_rows {block} {
  set core [$block getCoreArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {![llength $bands]} {
    return {}
  }

  # bands cut by the core's edges are left out of the width, and the period is read on edges that no cut moved
  set widths {}
  set periods {}
  set previous ""
  foreach band $bands {
    lassign $band x0 x1
    set west_cut [expr {$x0 <= [$core xMin]}]
    set east_cut [expr {$x1 >= [$core xMax]}]
    if {!$west_cut && !$east_cut} {
      lappend widths [expr {$x1 - $x0}]
    }
    if {$previous ne ""} {
      lappend periods [expr {$east_cut ? $x0 - [lindex $previous 0] : $x1 - [lindex $previous 1]}]
    }
    set previous $band
  }
  set y0 [lsort -integer -unique [lmap band $bands {lindex $band 2}]]
  set y1 [lsort -integer -unique [lmap band $bands {lindex $band 3}]]

  set rows [list [list bands [llength $bands]]]
  if {[llength $widths]} {
    lappend rows [list width [range_text [um [tcl::mathfunc::min {*}$widths]] [um [tcl::mathfunc::max {*}$widths]]]]
  }
  if {[llength $periods]} {
    lappend rows [list period [range_text [um [tcl::mathfunc::min {*}$periods]] [um [tcl::mathfunc::max {*}$periods]]]]
  }
  foreach label {"first band" "last band"} band [list [lindex $bands 0] [lindex $bands end]] {
    lassign $band x0 x1
    lappend rows [list $label "x [um $x0] to [um $x1] ([um [expr {$x1 - $x0}]] wide)"]
  }
  lappend rows [list height "y [range_text [um [lindex $y0 0]] [um [lindex $y0 end]]] to\
[range_text [um [lindex $y1 0]] [um [lindex $y1 end]]]"]
  return $rows
}

# scan chains of the tile, those through the clusters taken from the cluster's own record

proc read_record {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set own {}
  set through {}
  foreach line $lines {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+) scan_out (true|inverted)$} $line -> chain clock flops polarity]} {
      dict set own $chain [list $clock $flops $polarity]
    } elseif {[regexp {^chain (\d+) cluster (\S+) chain (\d+) inversions (\d+) (\d+), (.*)$} $line -> chain inst inner \
        inward outward summary]} {
      dict set through $chain [list [plain $inst] $inner [expr {$inward + $outward}] $summary]
    } elseif {[string match chain* $line]} {
      stop "$path: unreadable line '$line'"
    }
  }
  list $own $through
}

proc chain_runs {chains} {
  set runs {}
  set run {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set value [dict get $chains $chain]
    if {[llength $run] && ([lindex $run 1] != $chain - 1 || [lindex $run 2] ne $value)} {
      lappend runs $run
      set run {}
    }
    set run [list [expr {[llength $run] ? [lindex $run 0] : $chain}] $chain $value]
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

proc offset_text {step index} {
  expr {$index ? "${step}k + $index" : "${step}k"}
}

proc scan_rows {tile_record cluster_record} {
  lassign [read_record $cluster_record] cluster_chains
  lassign [read_record $tile_record] own through
  if {![dict size $own] && ![dict size $through]} {
    return {}
  }
  set places {clk spine ring_clk ring}

  # through the clusters: the cluster's chain with the inversions on the tile's way to and from it
  set per_cluster {}
  dict for {chain entry} $through {
    lassign $entry inst inner inversions summary
    if {![dict exists $cluster_chains $inner]} {
      stop "$tile_record: chain $chain passes chain $inner of $inst, which $cluster_record does not hold"
    }
    lassign [dict get $cluster_chains $inner] clock flops polarity
    if {$summary ne "flops $flops, scan_out $polarity"} {
      stop "$tile_record: chain $chain was stitched against '$summary' of chain $inner, $cluster_record gives\
flops $flops, scan_out $polarity"
    }
    if {$inversions % 2} {
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
    }
    dict set per_cluster $inst $chain [list $inner $clock $flops $polarity]
  }

  # one set of rows stands for every cluster k when tile chain n k + j passes chain j of cluster k in each of them,
  # with the same figures, where n is the cluster's chain count
  set step [dict size $cluster_chains]
  set same 1
  set pattern ""
  dict for {inst chains} $per_cluster {
    if {![regexp {(\d+)$} $inst -> index]} {
      set same 0
      break
    }
    set relative {}
    dict for {chain entry} $chains {
      lassign $entry inner clock flops polarity
      if {$chain != $step * $index + $inner} {
        set same 0
      }
      dict set relative $inner [list $clock $flops $polarity]
    }
    if {$pattern ne "" && $relative ne $pattern} {
      set same 0
    }
    set pattern $relative
  }

  set rows {}
  if {$same && [dict size $per_cluster]} {
    set name [regsub {\d+$} [lindex [dict keys $per_cluster] 0] k]
    foreach run [chain_runs $pattern] {
      lassign $run first last value
      lassign $value clock flops polarity
      set chains [expr {$first == $last ? [offset_text $step $first] : "[offset_text $step $first] to [offset_text $step $last]"}]
      lappend rows [list $chains "cluster k, [literal $name]" [literal $clock] [thousands $flops] $polarity]
    }
  } else {
    foreach inst [lsort -dictionary [dict keys $per_cluster]] {
      set chains {}
      dict for {chain entry} [dict get $per_cluster $inst] {
        dict set chains $chain [lrange $entry 1 end]
      }
      foreach run [chain_runs $chains] {
        lassign $run first last value
        lassign $value clock flops polarity
        lappend rows [list [range_text $first $last] [literal $inst] [literal $clock] [thousands $flops] $polarity]
      }
    }
  }

  # the tile's own chains
  set chains {}
  dict for {chain entry} $own {
    lassign $entry clock flops polarity
    dict set chains $chain [list [expr {[dict exists $places $clock] ? [dict get $places $clock] : $clock}] $clock $flops $polarity]
  }
  foreach run [chain_runs $chains] {
    lassign $run first last value
    lassign $value place clock flops polarity
    lappend rows [list [range_text $first $last] $place [literal $clock] [thousands $flops] $polarity]
  }

  # totals
  set total 0
  set count 0
  set clocks {}
  dict for {inst chains} $per_cluster {
    dict for {chain entry} $chains {
      incr total [lindex $entry 2]
      incr count
      dict set clocks [lindex $entry 1] 1
    }
  }
  dict for {chain entry} $own {
    incr total [lindex $entry 1]
    incr count
    dict set clocks [lindex $entry 0] 1
  }
  lappend rows [list "all $count" tile [join [lmap clock [lsort [dict keys $clocks]] {literal $clock}] ", "] \
    "[thousands $total] in all" ""]
  return $rows
}

# supply pins of the abstract, read into the tile's database with its technology

proc supply_rows {database block path} {
  if {[catch {odb::read_lef $database $path} library] || $library eq "NULL" || $library eq ""} {
    stop "$path is not readable"
  }
  set master [$library findMaster [$block getName]]
  if {$master eq "NULL"} {
    stop "$path holds no macro [$block getName]"
  }
  set rows {}
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} continue
    set layers {}
    set shapes 0
    set extent {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        dict set layers [$layer getName] [$layer getNumber]
        incr shapes
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $extent]} {
          set extent $corners
        } else {
          lassign $extent x0 y0 x1 y1
          set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    }
    if {!$shapes} {
      stop "supply pin [$mterm getName] of $path has no shapes"
    }
    lassign $extent x0 y0 x1 y1
    lappend rows [list [literal [$mterm getName]] $use [join [dict keys [lsort -stride 2 -integer -index 1 $layers]] ", "] \
      $shapes "[um $x0], [um $y0] to [um $x1], [um $y1]"]
  }
  return $rows
}

proc main {} {
  global cluster_path tile_path lef_path output_path cluster_record_path tile_record_path

  set cluster_db [read_database $cluster_path]
  set tile_db [read_database $tile_path]
  set cluster [[$cluster_db getChip] getBlock]
  set tile [[$tile_db getChip] getBlock]
  set ::dbu [$tile getDbUnitsPerMicron]
  if {[$cluster getDbUnitsPerMicron] != $::dbu} {
    stop "the cluster's grid of [$cluster getDbUnitsPerMicron] units per um differs from the tile's $::dbu"
  }
  set ::digits [expr {max(0, int(ceil(log10($::dbu) - 1e-9)))}]

  set lines [list ".. generated by make integration-tables (scripts/layout_tables.tcl) from\
[source_name $cluster $cluster_path] and [source_name $tile $tile_path] with\
[file tail [file dirname $lef_path]]/[file tail $lef_path]; do not edit by hand" ""]

  set macro_header {instance master x y size orientation}
  lappend lines {*}[part outline [concat \
    [table "Outline (um)" {block die size core} [list [outline_row $tile] [outline_row $cluster]]] \
    [table "Macros of the tile, lower left corner and size (um)" $macro_header [macro_rows $tile]] \
    [table "Macros of the cluster, lower left corner and size (um)" $macro_header [macro_rows $cluster]]]]

  set pin_header {ports edge layers "pin centres (um)" count}
  lappend lines {*}[part pins [concat \
    [table "Signal pins of the tile" $pin_header [pin_rows $tile]] \
    [table "Signal pins of the cluster" $pin_header [pin_rows $cluster]]]]

  lappend lines {*}[part bands [table "Reserved M7 bands as placed (um)" {item value} [band_rows $tile]]]
  lappend lines {*}[part scan [table "Scan chains of the tile" {chains place clock "flops per chain" scan_out} \
    [scan_rows $tile_record_path $cluster_record_path]]]
  lappend lines {*}[part supply [table "Supply pins of the abstract (um)" {net use layers shapes extent} \
    [supply_rows $tile_db $tile $lef_path]]]
  return $lines
}

if {[catch {main} lines]} {
  stop $lines
}

# written under a temporary name, so that a failed run leaves the previous output in place
set temporary "$output_path.[pid].partial"
if {[catch {
  set file [open $temporary w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file rename -force $temporary $output_path
} message]} {
  file delete $temporary
  stop "$output_path not written: $message"
}
puts "layout tables: $output_path"
