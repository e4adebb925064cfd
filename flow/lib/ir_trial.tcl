# Static IR drop of one supply net on a placed or routed database, used to judge a power grid before routing.
# Cell power comes from a sign-off power table of the workload (instance, cell, ..., total_w), macros get the
# figures in IR_MACRO_MW, and the net is fed only at the points of a feed-point file (sources.NET = [...]).
read_db $::env(IR_DB)
source [file dirname [info script]]/supply_connect.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error FLW 970 "no net $net_name"
}

# sheet and via resistances from the platform's extraction settings, per um of minimum-width wire and per cut;
# M8 and M9 have none there and take M7's sheet resistance
set sheet {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> layer ohms_per_um]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set sheet $layer [expr {$ohms_per_um * 1000.0 * $width}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> layer ohms]} {
    dict set sheet $layer [expr {$ohms * 1000.0}]
  }
}
close $rc_file
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
if {![dict exists $sheet V7] || [dict size $sheet] < 16} {
  utl::error FLW 971 "could not read the layer resistances from setRC.tcl"
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# workload power by instance; cells that the table does not know get the mean of their cell type, or of all cells
set watts [dict create]
set by_cell [dict create]
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] instance cell - - - total
  dict set watts $instance $total
  dict lappend by_cell $cell $total
}
close $table
set all_total 0.0
set all_count 0
dict for {cell values} $by_cell {
  set sum [tcl::mathop::+ {*}$values]
  dict set by_cell $cell [expr {$sum / [llength $values]}]
  set all_total [expr {$all_total + $sum}]
  incr all_count [llength $values]
}
set cell_mean [expr {$all_total / $all_count}]
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]

set scene [sta::cmd_scene]
set total 0.0
set guessed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } elseif {[dict exists $by_cell $master]} {
    set power [dict get $by_cell $master]
    incr guessed
  } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set power 0.0
  } else {
    set power $cell_mean
    incr guessed
  }
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + [dict get $macro_mw $master] / 1000.0}]
  }
  if {$power > 0} {
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
  }
}
utl::info FLW 972 [format "%.1f mW on %s, %d cells at their cell type's mean" [expr {$total * 1000}] $net_name $guessed]

# feed points: each becomes a pin box on the strap under it, at most 1.6 um square
set points {}
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> body]} {
  utl::error FLW 973 "no sources.$net_name in $::env(IR_SOURCES)"
}
foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body] {
  lappend points [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

set strap_boxes [dict create]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} continue
    dict lappend strap_boxes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
  }
}

# the solver feeds a net over its pins, so existing pins become wires and the feed points the only pins
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_feed]
}
set pin [odb::dbBPin_create $port]
set half [expr {round(0.8 * $dbu)}]
set placed 0
foreach point $points {
  lassign $point layer x y
  if {![dict exists $strap_boxes $layer]} continue
  foreach box [dict get $strap_boxes $layer] {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {max($x0, $x - $half)}] [expr {max($y0, $y - $half)}] \
      [expr {min($x1, $x + $half)}] [expr {min($y1, $y + $half)}]
    incr placed
    break
  }
}
if {$placed < [llength $points]} {
  utl::error FLW 974 "[expr {[llength $points] - $placed}] of [llength $points] feed points lie on no $net_name strap"
}
$pin setPlacementStatus FIRM

if {[info exists ::env(IR_CURRENTS)]} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv -enable_em \
    -em_outfile $::env(IR_OUT)/$net_name.current.csv
} else {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
