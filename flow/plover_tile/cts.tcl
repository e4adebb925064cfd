source $::env(TILE_FLOW)/stall.tcl
source $::env(PLOVER_ROOT)/flow/lib/scan_stitch.tcl

# chains 0 to 31 run through the clusters; the record gives each one's cluster chain and the inversions on the way
proc chain_inversions {net target} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $target} {
      return $inversions
    }
    set next ""
    foreach load [$net getITerms] {
      if {$load eq $target} {
        return $inversions
      }
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} break
    if {[string match INV* [[$next getMaster] getName]]} {
      incr inversions
    }
    set net [[$next findITerm Y] getNet]
  }
  return -1
}

set cluster_chains {}
if {[file exists $::env(CLUSTER_CHAINS)]} {
  set record [open $::env(CLUSTER_CHAINS)]
  while {[gets $record line] >= 0} {
    if {[regexp {^chain (\d+) clock \S+ flops (\d+) scan_out (\S+)} $line -> chain flops polarity]} {
      dict set cluster_chains $chain "flops $flops, scan_out $polarity"
    }
  }
  close $record
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt a]
puts $record "# chains through the clusters: tile chain, cluster, its chain, inversions from the tile's scan_in and to its scan_out"
set cluster_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    lappend cluster_names [$inst getName]
  }
}
foreach name [lsort -dictionary $cluster_names] {
  set inst [$block findInst $name]
  regexp {(\d+)$} $name -> cluster
  for {set chain 0} {$chain < 8} {incr chain} {
    set tile_chain [expr {8 * $cluster + $chain}]
    set inward [chain_inversions [[$block findBTerm "scan_in\[$tile_chain\]"] getNet] [$inst findITerm "scan_in\[$chain\]"]]
    set outward [chain_inversions [[$inst findITerm "scan_out\[$chain\]"] getNet] [[$block findBTerm "scan_out\[$tile_chain\]"] getNet]]
    if {$inward < 0 || $outward < 0} {
      utl::error FLW 977 "chain $tile_chain does not pass [$inst getName] chain $chain through buffers alone"
    }
    set summary [expr {[dict exists $cluster_chains $chain] ? [dict get $cluster_chains $chain] : "cluster chains not stitched"}]
    puts $record "chain $tile_chain cluster [$inst getName] chain $chain inversions $inward $outward, $summary"
  }
}
close $record

# The chains through the clusters leave the tile's pins at the foot of the channel between the south clusters (east
# clusters) and of the west column (west clusters), so no chain wire crosses a cluster. Each pin gets a buffer beside
# it and a repeater where the channel or column opens into the spine; the straight wire between the two stays as
# drawn, and the spine's part is left to repair.
set spine_south 0
foreach inst [$block getInsts] {
  set core_box [$block getCoreArea]
  if {[[$inst getMaster] getName] eq "plover_cluster" && 2 * [[$inst getBBox] yMin] < [$core_box yMin] + [$core_box yMax]} {
    set spine_south [expr {max($spine_south, [[$inst getBBox] yMax])}]
  }
}
if {$spine_south == 0} {
  utl::error FLW 980 "no cluster on the core's south edge"
}
set list_sram_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set list_sram_south [[$inst getBBox] yMin]
  }
}
if {$list_sram_south eq ""} {
  utl::error FLW 986 "no neighbor-list sram"
}
set dbu [$block getDbUnitsPerMicron]

# placement's repair may have buffered these nets anywhere along its estimate; those buffers are removed first
proc unbuffer_port {block bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} continue
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { set buffer [$iterm getInst] }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} {
      return $depth
    }
    set far_side [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
    set iterms {}
    foreach iterm [$far_side getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend iterms $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $far_side
  }
  utl::error FLW 984 "more than 32 buffers on [$bterm getName]"
}

# a buffer between the cells on a net and the net's outer end: the port for an input, the cells' side for an output
proc buffer_net {block net master name is_input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {$is_input} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $inner]
}

set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set removed 0
for {set chain 0} {$chain < 32} {incr chain} {
  # clusters 0 and 2 are west, 1 and 3 east
  set west [expr {($chain / 8) % 2 == 0}]
  set repeater_y [expr {$west ? $list_sram_south - round(3.0 * $dbu) : $spine_south - round(2.0 * $dbu)}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $name]
    incr removed [unbuffer_port $block $bterm]
    set is_input [expr {[$bterm getIoType] eq "INPUT"}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set stem [string map {[ _ ] {}} $name]

    # pin buffer, then the repeater at the spine end of the straight run
    if {$is_input} {
      lassign [buffer_net $block [$bterm getNet] $port_master "chain_port_$stem" 1 [$box xMin] [$box yMax]] - run
      buffer_net $block $run $port_master "chain_repeater_$stem" 1 [$box xMin] $repeater_y
    } else {
      lassign [buffer_net $block [$bterm getNet] $port_master "chain_port_$stem" 0 [$box xMin] [$box yMax]] - run
      buffer_net $block $run $port_master "chain_repeater_$stem" 0 [$box xMin] $repeater_y
    }
    set runs [list $run]

    # The channel's runs are 150 um long, and two of them reached 336 ps of slew at SS with the repeater sized
    # up to BUFx12 (run t12s), so they are cut in half.
    if {!$west} {
      set middle_y [expr {([$box yMax] + $repeater_y) / 2}]
      lassign [buffer_net $block $run $port_master "chain_middle_$stem" $is_input [$box xMin] $middle_y] - inner
      lappend runs $inner
    }

    # one driver and one load on each straight run
    foreach net $runs {
      $net setDoNotTouch 1
      set drivers 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$drivers != 1 || $loads != 1} {
        utl::error FLW 988 "[$net getName] has $drivers drivers and $loads loads, not one of each"
      }
    }
  }
}
utl::info FLW 983 "chain pins: $removed placement buffers removed, a pin buffer and a repeater for each of 64 pins, and a\
  middle repeater on each of the 32 in the channel"
source $::env(TILE_FLOW)/port_net_names.tcl

# clock nets route on M4 to M7, so their estimate takes M5 in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(TILE_FLOW)/clock_trunk.tcl

# The tree builder puts every clock pin that is not a register's (srams and clock gates) on a macro tree of its own.
# Those pins leave it and are hung on the register tree's leaves once it is built, so the gates' clock pins come as
# late as the flops' and the srams are clocked with the logic around them.
set ring_mux [$block findInst u_ring_clock_mux.u_select]
if {$ring_mux eq "NULL"} {
  utl::error FLW 978 "no ring clock mux"
}
set root_nets [dict create clock_spine_west clk clock_spine_east clk clock_ports clk [[[$ring_mux findITerm Y] getNet] getName] ring_clk]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram* { set iterm [$inst findITerm clk] }
    ICG* { set iterm [$inst findITerm CLK] }
    default { continue }
  }
  set net_name [[$iterm getNet] getName]
  if {[dict exists $root_nets $net_name]} {
    dict set ::held_clock_pins [$inst getName] [list [[$iterm getMTerm] getName] [dict get $root_nets $net_name]]
    $iterm disconnect
  }
}

# trees on the spine's two halves, the port branch and the ring mux only; the gated nets below the stall clock gates stay as the gates drive them
# leaves span at most 35 um, since a leaf of the default 50 um reached 64.7 ps of slew at typical against the 60 ps
# limit at the weight bist's flops (run t5s)
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 35 -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -clk_nets [dict keys $root_nets]]
utl::info FLW 979 "clock trees on [join [dict keys $root_nets] {, }], [dict size $::held_clock_pins] clock pins held back"
