# timing of one stage in one mode, read as sign-off reads it: both corners, the committed constraints, the parasitics
# that the stage allows
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(PLOVER_ROOT)/constraints/plover_tile.$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# the port budgets' reference register is chosen as the constraints are read, so they are read again once the
# parasitics are in, and the parasitics after them, since a port load set after the parasitics is timed wrongly
proc stage_parasitics {stage} {
  switch -glob $stage {
    4_* { estimate_parasitics -placement }
    5_1_* { estimate_parasitics -global_routing }
    5_* {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    6_* {
      read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
      read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
    }
  }
}
stage_parasitics $stage
read_sdc $::env(PLOVER_ROOT)/constraints/plover_tile.$mode.sdc
set_propagated_clock [all_clocks]
stage_parasitics $stage

set report_file $::env(REPORTS_DIR)/${stage}_$mode.rpt
close [open $report_file.paths w]
set report [open $report_file w]
proc say {line} {
  upvar report report
  puts $line
  puts $report $line
  flush $report
}

# setup and hold by corner
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    # one path a group, sorted across the groups, so that the first is the worst of all
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  return [list $worst $total]
}
foreach {corner delay label} {slow max setup slow min hold fast min hold} {
  lassign [corner_slack $corner $delay] worst total
  say [format "%s %s %s %s: worst %s ps, total %.1f ps" $stage $mode $label $corner \
    [expr {[string is double $worst] ? [format %.1f $worst] : $worst}] $total]
}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  say [format "%s %s setup slow violator: %s %.1f ps" $stage $mode [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report_file.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report_file.paths
report_checks -path_delay min -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} >> $report_file.paths

if {$mode eq "func"} {
  # insertion delay and skew at the registers of each clock: late arrivals at the slow corner, early at the fast one
  foreach clock {clk ring_clk} {
    foreach {property corner} {arrival_max_rise slow arrival_min_rise fast} {
      set arrivals {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "plover_cluster"} continue
        set arrival [get_property $pin $property]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      say [format "%s %s clock %s %s: %d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $stage $mode $clock $corner [llength $arrivals] $low $high \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
    }
  }
  foreach pin [get_pins u_cluster_*/clk] {
    say [format "%s %s clock %s: %.1f ps at the pin, slow" $stage $mode [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  report_clock_latency -clocks clk -include_internal_latency >> $report_file.paths

  # stall gates: slew at their loads' clock pins at the slow corner
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    set buffers [llength [lsearch -all -regexp [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}] {^(BUF|INV|CKINV)}]]
    say [format "%s %s gate %s %s: %d loads, %d of them buffers, slew up to %.1f ps" $stage $mode [get_full_name $gate] \
      [get_property $gate ref_name] [llength $loads] $buffers $slew]
  }

  # the stall leg, st_req pins to st_stall pins, and to the top's own stall gates
  foreach from [get_pins u_cluster_*/st_req] {
    set legs {}
    foreach to [concat [lmap pin [get_pins u_cluster_*/st_stall] {get_full_name $pin}] ENA] {
      if {$to eq "ENA"} {
        set enables {}
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] eq "ENA"} {
            lappend enables $pin
          }
        }
        set path [find_timing_paths -through $from -to $enables -path_delay max -scenes slow]
      } else {
        set path [find_timing_paths -through $from -to [get_pins $to] -path_delay max -scenes slow]
      }
      set start ""
      foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $from]} {
          set start [get_property $point arrival]
        }
        set end [get_property $point arrival]
      }
      lappend legs [format %.1f [expr {$end - $start}]]
    }
    say "$stage $mode stall leg from [get_full_name $from] to the four st_stall pins and the spine's gates: [join $legs {, }] ps"
  }
  report_checks -through [get_pins u_cluster_2/st_req] -to [get_pins u_cluster_0/st_stall] -scenes slow -format full -fields {slew cap fanout} >> $report_file.paths

  # electrical
  say [format "%s %s violations: max slew %d, max capacitance %d" $stage $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators >> $report_file.paths

  # area
  set block [ord::get_db_block]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  say [format "%s %s area: %d spine cells, %.1f um2 of cells" $stage $mode $cells [expr {double($area) / $dbu / $dbu}]]
  report_design_area

  # overflow and router markers from the stage's own logs
  set grt_log $::env(LOG_DIR)/5_1_grt.log
  if {![string match 4_* $stage] && [file exists $grt_log]} {
    set log [open $grt_log]
    set text [read $log]
    close $log
    set summary [lindex [regexp -all -inline -line {^Total\s.*$} $text] end]
    say "$stage $mode global route, last congestion total (resource, demand, usage, overflow): $summary"
  }
  set drt_log $::env(LOG_DIR)/5_2_route.log
  if {([string match 5_route $stage] || [string match 6_* $stage]) && [file exists $drt_log]} {
    set log [open $drt_log]
    set text [read $log]
    close $log
    set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
    say "$stage $mode detailed route violations: $markers"
  }
}

close $report
