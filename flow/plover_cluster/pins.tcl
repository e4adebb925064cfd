# every signal pin sits on M5 along the south (spine) edge, filled from the east end, which is the
# inner corner in the R0 frame; the tile mirrors the block so that this corner meets the spine centre

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# M5 tracks are 48 nm apart from 12 nm; a pin every third track leaves two tracks between pins
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {3 * $track_pitch}]
set group_gap 1.008
set pin_size {0.024 0.192}

proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
    if {$a_base ne $b_base} { return [string compare $a_base $b_base] }
    if {$a_bit eq ""} { set a_bit 0 }
    if {$b_bit eq ""} { set b_bit 0 }
    expr {$a_bit - $b_bit}
  }}} $names
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

# groups from east to west: stall and weights at the corner, then gather, clock and reset, bank port,
# then the slow controls and test
set groups {
  {st_req st_stall}
  {wt_ctrl* wt_data*}
  {gd_*}
  {clk rst_n}
  {bk_*}
  {cfg_*}
  {ev_*}
  {mb_*}
  {test_mode scan_en scan_in* scan_out*}
}

set placed {}
set x [expr {$die_right - 2.0}]
foreach group $groups {
  set members {}
  foreach pattern $group {
    set matched {}
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $placed} {
        lappend matched $port
      }
    }
    lappend members {*}[bus_order $matched]
  }
  foreach port $members {
    set track [expr {round(floor(($x - $die_left - $track_offset) / $track_pitch))}]
    set track_x [expr {$die_left + $track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $track_x $die_bottom] \
      -pin_size $pin_size -force_to_die_boundary
    lappend placed $port
    set x [expr {$track_x - $pin_pitch}]
  }
  set x [expr {$x - $group_gap}]
}

set missing {}
foreach port $ports {
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  utl::error FLW 910 "pins in no group: [join $missing {, }]"
}
if {$x < $die_left + 1.0} {
  utl::error FLW 911 "south edge too short for [llength $placed] pins"
}
utl::info FLW 912 "[llength $placed] pins on the south edge, west end at [format %.2f [expr {$x + $group_gap + $pin_pitch}]] um"
