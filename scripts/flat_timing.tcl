# one mode and corner a session, each cluster copy with its own parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set budgets $::env(FLAT_LEG_BUDGETS)
set failures 0
set legs_over 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc is_time {value} {
  expr {$value ne "" && $value ne "INF" && $value ne "-INF"}
}

# leaf loads of a port, through buffers, inverters and the clusters' ports
proc port_loads {port_name} {
  set net [get_nets -quiet $port_name]
  if {$net eq "" || [get_full_name [get_ports -quiet -of_objects $net]] ne $port_name} {
    error "no net of port $port_name"
  }
  set nets [list $net]
  set seen [dict create]
  set loads {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || [get_property $pin direction] ne "input"} continue
      dict set seen $name 1
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets $name]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# libraries of the corner
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { error "unknown corner $corner" }
}
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $tag library, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeram7_2048x39.lib
foreach library $libraries {
  read_liberty $library
}

# both netlists, linked flat
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design plover_tile
set clusters [lsort [lmap cell [get_cells -filter "ref_name == plover_cluster"] {get_full_name $cell}]]
if {[llength $clusters] != 4} {
  error "expected four cluster copies, found [llength $clusters]"
}

# parasitics: the tile's own, then the cluster's for each copy
read_spef $::env(TILE_SPEF)
foreach cluster $clusters {
  read_spef -path $cluster $::env(CLUSTER_SPEF)
}

# the port budgets count from the built tree's mean arrival only once the tree is marked as built
set ::clock_tree_built 1
read_sdc constraints/plover_tile.$mode.sdc
set_propagated_clock [all_clocks]

# clock gates held open by scan_en
# the kit's ICG has its rising CLK to GCLK arc only in its arc set without a condition, which OpenSTA drops once SE
# at 1 makes the conditional set true, and that set passes the falling edge alone. to keep the gated registers
# clocked, the case on scan_en moves to its other loads and the gates' SE checks are disabled as the constant would
# disable them.
set held [dict create]
set open_gates {}
foreach pin [port_loads scan_en] {
  set value [sta::pin_sim_logic_value $pin]
  set cell [get_cells -of_objects $pin]
  if {$value eq "1" && [get_property $cell is_clock_gate]} {
    lappend open_gates $cell
  } else {
    dict lappend held $value $pin
  }
}
if {[llength $open_gates]} {
  set value [lindex [dict keys $held] 0]
  if {[dict size $held] != 1 || $value ni {0 1}} {
    error "scan_en loads not held at one value: [dict keys $held]"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis $value [dict get $held $value]
  set_disable_timing -from CLK -to SE $open_gates
  puts "$mode $corner scan_en held at [llength [dict get $held $value]] loads, [llength $open_gates] clock gates left open"
}

# added constraints, read last
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# every loaded net annotated; the tree builder's dummy loads drive no net and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no annotation summary in: $annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers of loaded nets without parasitics"
}

# Port paths are reported but not judged here. Their budgets count from a reference register whose clock arrival
# is the mean, and in the flattened design that mean and its register come from the clusters' 22,000 flops, while
# the tile's own sign-off and its hand-off constraints take them from the tile's registers with each cluster as one
# clock pin (in run t12s, a cluster accumulator against u_crossbar.gd_data[457]). A path with a port at either end
# counts as a port path. Filtered searches (-from, -to lists) of the whole flat design ran for over 25 minutes, so
# the worst paths are read endpoint by endpoint, and an endpoint whose worst path is a failing port path is searched
# on its own for its register paths.
# a search frees the paths of the one before it, so each path is read into a list of slack, startpoint and endpoint
# at once
proc path_list {args} {
  set found {}
  foreach path [find_timing_paths {*}$args] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $found
}
proc is_port_path {entry} {
  lassign $entry slack start end
  expr {![string match */* $start] || ![string match */* $end]}
}
set path_limit 2000
foreach delay {max min} check {setup hold} {
  set paths [path_list -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $check path"
    continue
  }
  set worst ""
  set port_reported 0
  foreach entry $paths {
    lassign $entry slack start end
    if {![is_port_path $entry]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst $entry
      }
      break
    }
    if {!$port_reported} {
      puts [format "%s %s %s port path, not judged: slack %.1f ps from %s to %s" $mode $corner $check $slack $start $end]
      set port_reported 1
    }
    if {$slack < 0 && [string match */* $end]} {
      foreach other [path_list -to [get_pins $end] -path_delay $delay -group_path_count 50 -endpoint_path_count 50 \
          -sort_by_slack] {
        if {![is_port_path $other]} {
          if {$worst eq "" || [lindex $other 0] < [lindex $worst 0]} {
            set worst $other
          }
          break
        }
      }
    }
  }
  if {$worst eq ""} {
    fail "no $check path between registers among the $path_limit worst endpoints"
    continue
  }
  lassign $worst slack start end
  puts [format "%s %s %s worst slack %.1f ps between registers at %s" $mode $corner $check $slack $end]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps at %s" $check $slack $end]
    report_checks -path_delay $delay -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded -digits 1
  }
}

# every register clocked, the synchronizers' first stages and the srams included
# a register counts only when both edges of a clock reach its clock pin, because a held gate can pass one edge alone
set registers [all_registers -cells]
set clocked [dict create]
foreach pin [all_registers -clock_pins] {
  if {[is_time [get_property $pin arrival_max_rise]] && [is_time [get_property $pin arrival_max_fall]]} {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set unclocked {}
foreach cell $registers {
  if {![dict exists $clocked [get_full_name $cell]]} {
    lappend unclocked [get_full_name $cell]
  }
}
set registers_clocked [expr {[llength $registers] - [llength $unclocked]}]
puts [format "%s %s registers clocked: %d of %d in the netlist" $mode $corner $registers_clocked [llength $registers]]
if {![llength $registers] || [llength $unclocked]} {
  fail [format "%s %s: %d of %d registers without a clock, such as %s" $mode $corner [llength $unclocked] \
    [llength $registers] [join [lrange $unclocked 0 2] ", "]]
}

# insertion and skew over the registers of each clock, the clusters' flops included
set clock_arrivals [dict create]
foreach clock [lmap clock_object [all_clocks] {get_full_name $clock_object}] {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[is_time $arrival]} {
      lappend arrivals $arrival
      dict set clock_arrivals [get_full_name $pin] $arrival
    }
  }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s %s clock %s: %d register clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $mode $corner $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# stall path: cluster register to st_req, st_req to each st_stall and to the top's own gates, st_stall to the
# cluster's gates; only in the functional modes, where clk runs at its period
if {$mode in {func mbist}} {
  set period [get_property [get_clocks clk] period]
  lassign $budgets request_pct spread_pct enable_pct
  set request_budget [expr {$request_pct / 100.0 * $period}]
  set spread_budget [expr {$spread_pct / 100.0 * $period}]
  set enable_budget [expr {$enable_pct / 100.0 * $period}]

  set enables [dict create top {}]
  foreach cluster $clusters {
    dict set enables $cluster {}
  }
  foreach pin [get_pins -hierarchical */ENA] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set owner top
    foreach cluster $clusters {
      if {[string match $cluster/* [get_full_name $pin]]} {
        set owner $cluster
      }
    }
    dict lappend enables $owner $pin
  }
  foreach source $clusters {
    set request [get_pins $source/st_req]
    foreach target [concat $clusters top] {
      set ends [dict get $enables $target]
      if {![llength $ends]} {
        fail "no clock-gate enable in $target"
        continue
      }
      set path [find_timing_paths -through $request -to $ends -path_delay max]
      if {![llength $path]} {
        fail "no stall path from $source to $target"
        continue
      }
      # in the flat netlist the cluster pins are hierarchical and carry no point of their own, so the request leg
      # ends at the source cluster's last leaf pin and the stall leg at the target cluster's first
      set points [get_property $path points]
      # the points start at the register's output, so the request leg counts from its clock pin's arrival
      set start [get_full_name [get_property $path startpoint]]
      if {![regsub {/(QN|Q)$} $start /CLK clock_pin] || ![dict exists $clock_arrivals $clock_pin]} {
        fail "no clock arrival for the register that starts the stall path from $source ($start)"
        continue
      }
      set launch [dict get $clock_arrivals $clock_pin]
      set at_request ""
      set at_stall ""
      set left_source 0
      foreach point $points {
        set name [get_full_name [get_property $point pin]]
        if {!$left_source && [string match $source/* $name]} {
          set at_request [get_property $point arrival]
        } else {
          set left_source 1
        }
        if {$target ne "top" && $at_stall eq "" && $left_source && [string match $target/* $name]} {
          set at_stall [get_property $point arrival]
        }
        set at_end [get_property $point arrival]
      }
      if {$at_request eq "" || ($target ne "top" && $at_stall eq "")} {
        fail "stall path from $source to $target does not cross the cluster boundaries"
        continue
      }
      # the whole path's slack is the requirement, and a leg over its share is reported only
      set slack [get_property $path slack]
      set request_leg [expr {$at_request - $launch}]
      set over {}
      if {$request_leg > $request_budget} {
        lappend over request
      }
      if {$target eq "top"} {
        set spread_leg [expr {$at_end - $at_request}]
        set line [format "stall %s to top gates: request %.1f ps (budget %.1f), request to gate enable %.1f ps (budget %.1f), slack %.1f ps" \
          $source $request_leg $request_budget $spread_leg [expr {$spread_budget + $enable_budget}] $slack]
        if {$spread_leg > $spread_budget + $enable_budget} {
          lappend over "request to gate enable"
        }
      } else {
        set spread_leg [expr {$at_stall - $at_request}]
        set enable_leg [expr {$at_end - $at_stall}]
        set line [format "stall %s to %s: request %.1f ps (budget %.1f), spread %.1f ps (budget %.1f), enable %.1f ps (budget %.1f), slack %.1f ps" \
          $source $target $request_leg $request_budget $spread_leg $spread_budget $enable_leg $enable_budget $slack]
        if {$spread_leg > $spread_budget} {
          lappend over spread
        }
        if {$enable_leg > $enable_budget} {
          lappend over enable
        }
      }
      if {[llength $over]} {
        append line ", over its share: [join $over {, }]"
        incr legs_over [llength $over]
      }
      puts "$mode $corner $line"
      if {$slack < 0} {
        fail "stall path slack: $line"
      }
    }
  }
}

set summary "$registers_clocked of [llength $registers] registers clocked, $legs_over stall legs over their share"
if {$failures} {
  puts "flat timing $mode $corner: $failures failures, $summary"
  exit 1
}
puts "flat timing $mode $corner: passed, $summary"
exit 0
