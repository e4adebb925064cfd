# SCAN_CHAINS holds triples of clock, first chain and chain count, e.g. "clk 0 8". The flops of each clock
# are cut by x into equal stripes, one chain a stripe, and each chain runs up the west half of its stripe
# and back down the east half, so that both ends are near the south edge where the scan ports are.
# SDFH has only QN, so the shift data inverts at every flop. scan_chains.txt gives each flop's polarity.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 1000
set band_height 1.08
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc scan_serpentine {entries upward band_height} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {int(floor($y / $band_height))}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set direction [expr {($band % 2 == 0) ? 1 : -1}]
    lappend keyed [list $band [expr {$direction * $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "no port $name"
  }
  return [$bterm getNet]
}

proc scan_place_at_port {block inst port_name} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $inst setLocation [$box xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# scan flops by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[regexp {(^|[./])u_first$} [$inst getName]]} {
      utl::error FLW 942 "synchronizer first stage [$inst getName] is a scan flop"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 943 "[$inst getName] is already on a chain"
    }
    dict set scan_flops [$inst getName] ""
  }
}

set domains {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  set entries {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict get $scan_flops $name] ne ""} {
      utl::error FLW 944 "$name is clocked by both [dict get $scan_flops $name] and $clock"
    }
    dict set scan_flops $name $clock
    set box [$inst getBBox]
    lappend entries [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lappend domains $clock $first $count $entries
}

set unclocked {}
dict for {name clock} $scan_flops {
  if {$clock eq ""} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  utl::error FLW 945 "[llength $unclocked] scan flops on no listed clock, e.g. [lindex $unclocked 0]"
}

# The clocks in SCAN_WEST_ENDS have their scan ports west of their flops, so their flops are cut by y into bands
# instead, and each chain runs east along the lower half of its band and back west along the upper half. Cut by x,
# the top's easternmost chain started 220 um east of its port, and its first and last nets crossed the south-west
# cluster on M7 with no room for a repeater (606 ps of slew, run t12s).
set west_ends [expr {[info exists ::env(SCAN_WEST_ENDS)] ? $::env(SCAN_WEST_ENDS) : {}}]
set column_width 2.16

# order and cut
set chains {}
foreach {clock first count entries} $domains {
  set total [llength $entries]
  if {$total > $count * $chain_limit} {
    utl::error FLW 946 "$total flops on $clock do not fit $count chains of $chain_limit"
  }
  set across [expr {$clock in $west_ends}]
  set entries [lsort -real -index [expr {$across ? 2 : 1}] $entries]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set stripe [lrange $entries $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    if {$across} {
      # x and y swapped, so that the serpentine's rows become columns
      set swapped {}
      foreach entry $stripe {
        lassign $entry inst x y
        lappend swapped [list $inst $y $x]
      }
      set order [concat \
        [scan_serpentine [lrange $swapped 0 [expr {$half - 1}]] 1 $column_width] \
        [scan_serpentine [lrange $swapped $half end] 0 $column_width]]
    } else {
      set order [concat \
        [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] 1 $band_height] \
        [scan_serpentine [lrange $stripe $half end] 0 $band_height]]
    }
    dict set chains [expr {$first + $index}] [list $clock $order]
  }
}

# stitch: scan_in[k], then QN to SI along the chain, then a buffer from the last QN to scan_out[k]
dict for {chain entry} $chains {
  lassign $entry clock order
  set input_net [scan_port_net $block "scan_in\[$chain\]"]
  set output_net [scan_port_net $block "scan_out\[$chain\]"]

  if {[llength [$input_net getITerms]]} {
    utl::error FLW 947 "scan_in\[$chain\] already drives [llength [$input_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_input_$chain"]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_input_net_$chain"]
  [$buffer findITerm Y] connect $previous
  scan_place_at_port $block $buffer "scan_in\[$chain\]"

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_net_[$inst getId]"]
      $output connect $previous
    }
  }

  # the rtl ties scan_out low until the chains exist
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 948 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_output_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  scan_place_at_port $block $buffer "scan_out\[$chain\]"
}

# the chains as the database holds them, traced from each scan_in to its scan_out
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain position polarity_from_scan_in polarity_at_scan_out instance"
puts $record "# polarity + means the flop holds the bit as shifted in (its D value), - its inverse"
set seen 0
dict for {chain entry} $chains {
  lassign $entry clock order
  set net [[[$block findInst "scan_input_$chain"] findITerm Y] getNet]
  set traced {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          utl::error FLW 949 "chain $chain forks at net [$net getName]"
        }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend traced $next
    set net [[$next findITerm QN] getNet]
  }
  set last_buffer [$block findInst "scan_output_$chain"]
  if {[[$last_buffer findITerm A] getNet] ne $net || [[[$last_buffer findITerm Y] getNet] getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 950 "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$traced ne $order} {
    utl::error FLW 951 "chain $chain holds [llength $traced] flops in the database, [llength $order] planned"
  }

  set length [llength $traced]
  puts $record "chain $chain clock $clock flops $length scan_out [expr {$length % 2 ? "inverted" : "true"}]"
  set position 0
  foreach inst $traced {
    set from_input [expr {$position % 2 ? "-" : "+"}]
    set at_output [expr {($length - $position) % 2 ? "-" : "+"}]
    puts $record "$chain $position $from_input $at_output [$inst getName]"
    incr position
  }
  incr seen $length
  utl::info FLW 952 "scan chain $chain on $clock: $length flops, scan_out [expr {$length % 2 ? "inverted" : "true"}]"
}
close $record

if {$seen != [dict size $scan_flops]} {
  utl::error FLW 953 "$seen flops on chains, [dict size $scan_flops] scan flops"
}
