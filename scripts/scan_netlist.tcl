foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL scan netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_DB)]} {
  puts "FAIL scan netlist: no database $::env(SCAN_DB)"
  exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# every scan flop's SI needs a driven net
set flops 0
set open {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  set net [$si getNet]
  if {$net eq "NULL"} {
    lappend open "[$inst getName] (SI open)"
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend open "[$inst getName] (SI on [$net getName] with $drivers drivers)"
  }
}
puts "scan flops: $flops in [$block getName]"
if {[llength $open]} {
  puts "FAIL scan netlist: [llength $open] scan flops without a driven SI, e.g. [lindex $open 0]"
  exit 1
}

# verilog takes no instance named like a net, so the copy written here renames such instances
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_instance"
    incr renamed
  }
}
if {$renamed} {
  puts "instances renamed from their net's name: $renamed"
}

# physical-only cells have no model
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_NETLIST)"
