# The tree builder left leaves of up to 108 um half-perimeter on the spine although its sink clusters are held to
# 35 um, where the srams push its buffers aside (run t6). Their far sinks saw up to 128 ps of clock slew at typical
# against 60 ps. A leaf wider than the limit below is split at the widest gap between its sinks along its longer
# side, and the far part gets a copy of the leaf buffer, driven from the same net and placed at that part's centre.
set block [ord::get_db_block]
set leaf_limit [ord::microns_to_dbu 60.0]

# a leaf over the width limit is cut at the widest gap between its sinks; one over the slew limit (limit 0) is cut
# in the middle, since its slew comes from its load
proc leaf_split {block net limit} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$limit > 0 && $width + $height <= $limit} {
    return 0
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$limit == 0} {
    set cut [expr {[llength $sinks] / 2}]
  }
  set first [lrange $sinks 0 [expr {$cut - 1}]]
  set second [lrange $sinks $cut end]

  # the part nearer the buffer stays on it
  set buffer [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set centres {}
  foreach part [list $first $second] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  if {[lindex $centres 0 2] <= [lindex $centres 1 2]} {
    set far $second
    lassign [lindex $centres 1] far_x far_y
  } else {
    set far $first
    lassign [lindex $centres 0] far_x far_y
  }

  # a leaf may be split again in a later pass, so each copy takes the next free number
  set number 1
  while {[$block findInst "[$buffer getName]_split_$number"] ne "NULL"} {
    incr number
  }
  set name "[$buffer getName]_split_$number"
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$number"]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    utl::error FLW 937 "cannot create $name"
  }
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set master [$buffer getMaster]
  $copy setLocation [expr {$far_x - [$master getWidth] / 2}] [expr {$far_y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 938 [format "%s: %.1f um wide, %d of %d sinks to %s" [$net getName] \
    [ord::dbu_to_microns [expr {$width + $height}]] [llength $far] [llength $sinks] $name]
  return 1
}

set splits 0
foreach pass {1 2 3} {
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
      lappend leaves $net
    }
  }
  set split_now 0
  foreach net $leaves {
    incr split_now [leaf_split $block $net $leaf_limit]
  }
  incr splits $split_now
  if {$split_now == 0} break
}
utl::info FLW 939 "$splits leaves split at [ord::dbu_to_microns $leaf_limit] um"

# clock pin load of a leaf from the library, the larger of the two corners; the timer is not asked, since it kept
# the slews from before a split on every part of the leaf (run t16)
proc leaf_pin_load {net} {
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin_name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::leaf_pin_caps $pin_name]} {
      set cap 0.0
      foreach lib_pin [get_lib_pins -quiet */$pin_name] {
        set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
      }
      dict set ::leaf_pin_caps $pin_name $cap
    }
    set load [expr {$load + [dict get $::leaf_pin_caps $pin_name]}]
  }
  return $load
}
set ::leaf_pin_caps [dict create]

proc split_loaded_leaves {block load_limit} {
  set splits 0
  foreach pass {1 2 3} {
    set loaded {}
    foreach net [$block getNets] {
      if {[string match clknet_leaf_* [$net getName]]} {
        set load [leaf_pin_load $net]
        if {$load > $load_limit} {
          lappend loaded $net
          utl::info FLW 936 [format "%s: %.1f fF of clock pins" [$net getName] $load]
        }
      }
    }
    foreach net $loaded {
      incr splits [leaf_split $block $net 0]
    }
    if {[llength $loaded] == 0} break
  }
  utl::info FLW 935 "$splits leaves split at $load_limit fF"
}

# The tree builder hangs a few flops on a net that drives leaf buffers. Such a net spans its subtree, and its flops
# saw up to 133.2 ps at typical (run t15). Each is moved to the nearest leaf below that net.
proc registers_to_leaves {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf_buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_leaf_* [$inst getName]] && ![string match *_sram [$inst getName]]} {
        lappend leaf_buffers $inst
      } elseif {[[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} {
        continue
      } elseif {![string match BUF* $master] && ![string match INV* $master]} {
        lappend registers $iterm
      }
    }
    if {[llength $leaf_buffers] == 0} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach buffer $leaf_buffers {
        lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
      utl::info FLW 934 [format "%s/%s from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  return $moved
}
