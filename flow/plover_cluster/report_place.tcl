source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CLUSTER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set block [ord::get_db_block]

# what was timed
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind pattern} {scan_flops SDFH* plain_flops DFF* clock_gates ICG* srams fakeram*} {
    if {[string match $pattern $master]} {
      dict incr counts $kind
    }
  }
}
puts $report "cells: [llength [$block getInsts]]"
dict for {kind count} $counts {
  puts $report "$kind: $count"
}

puts $report "\nslow corner, setup"
set slow [sta::find_scene slow]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] ps"
close $report

report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -scenes slow -path_delay max -through [get_ports st_stall] -format full_clock_expanded \
  -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -scenes slow -path_delay max -to [get_ports st_req] -format full_clock_expanded \
  -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt

# gated clocks as they stand before the tree: each clock gate drives its flops directly
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt a]
puts $report "\nclock gate outputs at the slow corner, propagated, no buffer below the gates"
set worst {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "direction == output"]
  set slew [get_property $pin slew_max]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  lappend worst [list $slew $fanout [get_full_name $gate]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry slew fanout name
  puts $report [format "%7.1f ps  fanout %3d  %s" $slew $fanout $name]
}
close $report
