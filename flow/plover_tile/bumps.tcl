# Bumps at the bump pitch over the core, alternating VDD and VSS along both rows and columns, with their columns
# placed so that the clusters' centre columns, where the sign-off analysis draws each cluster's power, lie as near
# a column as the pitch allows. Each bump's feed points for the sign-off configuration are five points along every
# M9 strap of its net that lies wholly under its pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set bump_pitch $::env(TILE_BUMP_PITCH)
set pad_half [expr {$::env(TILE_BUMP_PAD) / 2.0}]

set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
lassign [lsort -real -unique $centres] west_centre east_centre
set remainder [expr {fmod($east_centre - $west_centre, $bump_pitch)}]
if {$remainder > $bump_pitch / 2.0} {
  set remainder [expr {$remainder - $bump_pitch}]
}
set column_x [expr {$west_centre + $remainder / 2.0}]
while {$column_x - $bump_pitch >= $core_x0} {
  set column_x [expr {$column_x - $bump_pitch}]
}
set bump_rows [expr {int(round($core_height / $bump_pitch))}]
set bump_y0 [expr {$core_y0 + ($core_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

# straps of each net as x ranges
foreach net_name {VDD VSS} {
  foreach layer {M7 M9} {
    set straps($net_name,$layer) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M7 M9}} continue
      lappend straps($net_name,$layer) [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
    }
  }
  set sources($net_name) {}
}

# an m7 strap of each net at most a micron off each cluster's centre column
foreach centre [list $west_centre $east_centre] {
  foreach net_name {VDD VSS} {
    set nearest ""
    foreach strap $straps($net_name,M7) {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $centre)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > 1.0} {
      utl::error FLW 923 "no $net_name M7 strap within 1 um of the cluster centre column at $centre um"
    }
  }
}

set bumps 0
for {set column 0} {$column_x + $column * $bump_pitch <= $core_x1} {incr column} {
  set x [expr {$column_x + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set under {}
    foreach strap $straps($net_name,M9) {
      lassign $strap x0 x1
      if {$x0 >= $x - $pad_half && $x1 <= $x + $pad_half} {
        lappend under [expr {($x0 + $x1) / 2.0}]
      }
    }
    if {[llength $under] < 2} {
      utl::error FLW 921 "the pad at ($x, $y) um covers [llength $under] $net_name M9 straps, at least two are needed"
    }
    foreach strap_x [lsort -real -unique $under] {
      foreach step {-1.0 -0.5 0.0 0.5 1.0} {
        lappend sources($net_name) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * ($pad_half - 1.0)}]]
      }
    }
    incr bumps
  }
}

file mkdir [file dirname $::env(TILE_BUMP_FILE)]
set bump_file [open $::env(TILE_BUMP_FILE) w]
foreach net_name {VDD VSS} {
  puts $bump_file "sources.$net_name = \["
  puts $bump_file "  [join $sources($net_name) ",\n  "],"
  puts $bump_file "\]"
}
close $bump_file
utl::info FLW 920 [format "%d bumps at %.1f um from column %.3f um, %d VDD and %d VSS feed points in %s" $bumps \
  $bump_pitch $column_x [llength $sources(VDD)] [llength $sources(VSS)] $::env(TILE_BUMP_FILE)]
