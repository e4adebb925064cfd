# Each stall clock gate drives its flops or srams with no buffer below it, so the gate itself is sized to the
# smallest ICG that keeps the slew at its loads' clock pins under CLOCK_GATE_SLEW at the slow corner. A gate that
# even the largest misses is split: a copy on the same clock and enables takes half of its loads, cut along the
# longer side of their box.
set block [ord::get_db_block]
set gate_limit $::env(CLOCK_GATE_SLEW)

set gate_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICGx*_ASAP7_75t_L [$master getName]]} {
      lappend gate_masters [list [expr {[$master getWidth] * [$master getHeight]}] [$master getName]]
    }
  }
}
set gate_masters [lmap entry [lsort -integer -index 0 $gate_masters] {lindex $entry 1}]

proc gate_slew {gate} {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set slews [lmap pin [get_pins -of_objects $net -filter "direction == input"] {get_property $pin slew_max}]
  tcl::mathfunc::max {*}$slews
}

# each gate stands at the centre of its loads
proc gate_centre {inst} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  if {$count} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x_sum / $count - [$master getWidth] / 2}] [expr {$y_sum / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  gate_centre [sta::sta_to_db_inst $gate]
}
estimate_parasitics -placement

for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set chosen ""
    foreach master $gate_masters {
      replace_cell $gate $master
      if {[gate_slew $gate] <= $gate_limit} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      lappend misses [sta::sta_to_db_inst $gate]
    }
  }
  if {![llength $misses]} break

  foreach inst $misses {
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} {
      utl::warn FLW 980 "[$inst getName] misses [format %.0f $gate_limit] ps with a single load"
      continue
    }

    # halves along the longer side of the loads' box
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set suffix 1
    while {[$block findInst "[$inst getName]_split$suffix"] ne "NULL"} {
      incr suffix
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$suffix"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split$suffix"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    gate_centre $inst
    gate_centre $copy
  }
  utl::info FLW 981 "clock gates: [llength $misses] split in round $round"
  estimate_parasitics -placement
}

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set slew [gate_slew $gate]
  set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]]
  utl::info FLW 982 [format "%s: %s, %d loads, %.1f ps" [get_full_name $gate] [get_property $gate ref_name] $loads $slew]
  if {$slew > $gate_limit} {
    utl::warn FLW 983 "[get_full_name $gate] over [format %.0f $gate_limit] ps"
  }
}
