# placed timing at the slow corner, read as sign-off reads it: one corner, the committed constraints
foreach library [concat $::env(SLOW_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay max -group_path_count 1 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

puts [format "placed cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
report_worst_slack -max
report_tns
puts "paths in $report"
