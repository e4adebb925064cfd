set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)

# slow for setup, typical for the clock slew limit, fast for hold
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                              fast $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# parasitics as far as the stage has wires; they are made again after the constraints, since a port load
# read after them is timed wrongly, and the port budgets are set at the mean clock arrival they give
switch -glob $stage {
  4_* {
    set parasitics "placement estimate"
  }
  5_1_* {
    # guides read back give no parasitics, so the nets are routed again as the stage routed them
    set parasitics "global route estimate"
    source $::env(CLUSTER_FLOW)/global_route.tcl
    global_route -congestion_iterations 30
  }
  default {
    set parasitics "extracted, read for each corner"
    set spef $::env(RESULTS_DIR)/$stage.spef
    if {![file exists $spef]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef $::env(OBJECTS_DIR)/${stage}_report.spef
      write_spef $spef
    }
  }
}
foreach pass {before after} {
  switch -glob $stage {
    4_* { estimate_parasitics -placement }
    5_1_* { estimate_parasitics -global_routing }
    default {
      foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
      }
    }
  }
  if {$pass eq "before"} {
    set ::clock_tree_built 1
    read_sdc $::env(PLOVER_ROOT)/constraints/plover_cluster.$mode.sdc
  }
}

# written under a temporary name, so that a report that stops halfway is not taken for a finished one
set report_file $::env(REPORTS_DIR)/${stage}_$mode.rpt.partial
set report [open $report_file w]
puts $report "$stage, $mode mode, parasitics: $parasitics"

# slack
foreach {corner side} {slow max slow min fast min} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s %-4s wns %8.1f ps  tns %10.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
puts $report "failing endpoints at any corner: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

# clock arrival at the register clock pins: the late arrival is the slow corner's, the early one the fast corner's
set gated {}
set tree {}
set srams {}
set gated_slew {}
set max_slew {slow 0 typical 0}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set entry [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  if {![string is double -strict [lindex $entry 0]] || abs([lindex $entry 0]) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend gated $entry
  } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams $entry
  } else {
    lappend tree $entry
  }
  set vertex [lindex [$pin vertices] 0]
  foreach corner {slow typical} {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 2]
      if {$slew > [dict get $max_slew $corner]} {
        dict set max_slew $corner $slew
        dict set max_pin $corner [get_full_name $pin]
      }
    }
  }
}
foreach {name entries} [list "gated flops" $gated "register tree" $tree "srams" $srams "all registers" [concat $gated $tree $srams]] {
  foreach index {0 1} corner {slow fast} {
    set values [lsort -real [lmap entry $entries {lindex $entry $index}]]
    if {![llength $values]} {
      puts $report "clock arrival $corner $name: no pins"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "clock arrival %-4s %-14s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
      $corner $name [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}
if {[llength $unclocked]} {
  puts $report "register clock pins without a clock arrival: [llength $unclocked], e.g. [lindex $unclocked 0]"
}
foreach corner {slow typical} {
  puts $report [format "clock pin slew %-7s max %6.1f ps at %s" $corner [dict get $max_slew $corner] [dict get $max_pin $corner]]
}

# the clock gates: their sizes, their worst output and flop slews, and anything but flops below them
set below 0
set gate_slew {slow 0 typical 0}
set sizes {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  dict incr sizes [get_property $gate ref_name]
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]] {
    set vertex [lindex [$pin vertices] 0]
    foreach corner {slow typical} {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 2]
        dict set gate_slew $corner [expr {max([dict get $gate_slew $corner], $slew)}]
      }
    }
    if {[get_property $pin direction] eq "input" && ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr below
    }
  }
}
puts $report "clock gates: [llength [get_cells -hierarchical -filter {ref_name =~ ICG*}]], $below pins other than flop clocks below them"
puts $report [format "clock gate nets, worst slew: slow %.1f ps, typical %.1f ps" [dict get $gate_slew slow] [dict get $gate_slew typical]]
dict for {master count} $sizes {
  puts $report "  $count $master"
}

# scan chains as the database holds them, through any buffer that repair put on the way
set chains [open $::env(RESULTS_DIR)/scan_chains.txt]
set planned {}
while {[gets $chains line] >= 0} {
  if {[regexp {^(\d+) \d+ [-+] [-+] (\S+)$} $line -> chain name]} {
    dict lappend planned $chain $name
  }
}
close $chains
dict for {chain names} $planned {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set inverted 0
  set reached 0
  while {$net ne ""} {
    set next ""
    set pending [list $net 0]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current inversions]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          incr inverted $inversions
        } elseif {[regexp {^(BUF|INV)} [$master getName] -> kind]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]
        }
      }
    }
    if {$next eq ""} break
    lappend traced [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set status [expr {$traced eq $names && $reached ? "as stitched" : "DIFFERS from scan_chains.txt"}]
  puts $report "scan chain $chain: [llength $traced] flops, $inverted inverters added, $status"
}

# area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $report [format "cells %d, %.1f um2; srams %.1f um2; taps %.1f um2; utilization %.1f%% of %.1f um2; slvt %.1f%% of cells" \
  $cells $cell_area $macro_area $tap_area [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] $core_area \
  [expr {100.0 * $slvt / $cells}]]

# routing figures from the stage's own logs
set logs $::env(LOG_DIR)
if {[string match 5_1_* $stage] && [file exists $logs/5_1_grt.log]} {
  set overflow "none found"
  foreach line [split [exec cat $logs/5_1_grt.log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+} $line]} {
      set overflow $line
    }
  }
  puts $report "global route, last congestion total (resource, demand, usage, h, v overflow): $overflow"
}
if {![string match 4_* $stage] && ![string match 5_1_* $stage] && [file exists $logs/5_2_route.log]} {
  set violations "none found"
  foreach line [split [exec cat $logs/5_2_route.log] "\n"] {
    if {[regexp {Number of violations = (\d+)} $line -> count]} {
      set violations $count
    }
  }
  puts $report "detailed route violations: $violations"
}
close $report

# details
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 1 >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay max -scenes slow -to [get_ports st_req] -format full_clock_expanded -digits 1 >> $report_file
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report_file
  report_clock_skew -hold -scenes $corner -digits 1 >> $report_file
}

# shift paths, which the held scan_en keeps out of the functional timing and which OpenSTA does not time in
# shift mode behind an open clock gate; the functional tree is the tree that shifts
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set worst ""
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    set slack [get_property [get_pins -of_objects $cell -filter "name == SI"] slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $cell]/SI
    }
  }
  set report [open $report_file a]
  puts $report [format "shift hold, scan_en free, any corner: wns %.1f ps at %s" $worst $worst_pin]
  close $report
  report_checks -path_delay min -through [get_pins $worst_pin] -format full_clock_expanded -digits 1 >> $report_file
}

file rename -force $report_file [file rootname $report_file]
set report [open [file rootname $report_file]]
puts [read $report]
close $report
