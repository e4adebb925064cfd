# each clock gate drives its flops with no buffer below it, so the gate itself is sized until the slew at its
# flops' clock pins at the slow corner is under CLOCK_GATE_SLEW, trying the smallest area first. Where even the
# largest gate misses, its flops are split by location between the gate and a copy of it, which shares its enables.
set block [ord::get_db_block]
set gate_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICGx*_ASAP7_75t_L [$master getName]]} {
      lappend gate_masters [list [expr {[$master getWidth] * [$master getHeight]}] [$master getName]]
    }
  }
}
set gate_masters [lmap entry [lsort -integer -index 0 $gate_masters] {lindex $entry 1}]
set gate_limit $::env(CLOCK_GATE_SLEW)

for {set round 0} {$round < 4} {incr round} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set clock_pins [lmap gate $gates {
    get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  }]

  # every gate is timed at each size in turn, since one timing update for all is far cheaper than one a gate
  set chosen [lrepeat [llength $gates] ""]
  foreach master [lreverse $gate_masters] {
    foreach gate $gates {
      if {[get_property $gate ref_name] ne $master} {
        replace_cell $gate $master
      }
    }
    set index 0
    foreach pins $clock_pins {
      if {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] <= $gate_limit} {
        lset chosen $index $master
      }
      incr index
    }
  }

  set misses {}
  foreach gate $gates master $chosen {
    if {$master eq ""} {
      replace_cell $gate [lindex $gate_masters end]
      lappend misses [sta::sta_to_db_inst $gate]
    } else {
      replace_cell $gate $master
    }
  }
  if {![llength $misses]} break

  # split each missing gate's flops in two along the longer side of their box
  foreach inst $misses {
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} continue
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
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach load $moved {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $copy setPlacementStatus PLACED
  }
  utl::info FLW 963 "clock gates: [llength $misses] split in round [expr {$round + 1}]"
  estimate_parasitics -placement
}

set gate_sizes {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict incr gate_sizes [get_property $gate ref_name]
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  if {$worst > $gate_limit} {
    utl::warn FLW 960 "[get_full_name $gate] at [format %.1f $worst] ps"
  }
}
dict for {master count} $gate_sizes {
  utl::info FLW 961 "clock gates: $count $master"
}
