set limit_percent 35.0

proc stop {text} {
  puts "FAIL vt: $text"
  exit 1
}

if {![info exists env(VT_DB)] || $env(VT_DB) eq ""} {
  stop "VT_DB is not set"
}
if {![file isfile $env(VT_DB)]} {
  stop "no database at $env(VT_DB)"
}
read_db $env(VT_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$env(VT_DB) holds no block"
}

# classify instances
set flavors {L LVT SL SLVT R RVT}
set counts [dict create LVT 0 SLVT 0 RVT 0]
set physical 0
set macros {}
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $flavors $suffix]} {
    dict incr unknown $name
    continue
  }
  dict incr counts [dict get $flavors $suffix]
}

# report
puts "database: $env(VT_DB) ([$block getName])"
dict for {name count} $macros {
  puts "not counted: $count macro(s) $name"
}
puts "not counted: $physical physical-only cell(s)"
set total 0
dict for {flavor count} $counts {
  incr total $count
}
if {[dict size $unknown] > 0} {
  stop "[dict size $unknown] master(s) without a known flavor, first [lindex [dict keys $unknown] 0]"
}
if {[llength $unplaced] > 0} {
  stop "[llength $unplaced] standard cell(s) not placed, first [lindex $unplaced 0]"
}
if {$total == 0} {
  stop "no placed standard cells"
}
dict for {flavor count} $counts {
  puts [format "%-5s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_percent} {
  puts [format "FAIL vt: SLVT is %.1f%% of %d cells, over the limit of %.0f%%" $share $total $limit_percent]
  exit 1
}
puts [format "PASS vt: SLVT is %.1f%% of %d cells, limit %.0f%%" $share $total $limit_percent]
