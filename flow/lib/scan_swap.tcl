# odb swapMaster refuses masters with different terminals, so each flop is destroyed and created
# again under its own name. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|[./])u_first$} $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan flop for $master ($name)"
  }

  set connections {}
  foreach term {CLK D QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# flops the swap does not know would silently stay out of the chains
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![regexp {(^|[./])u_first$} [$inst getName]]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  utl::error FLW 902 "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}

utl::info FLW 900 "scan swap: $swapped flops to SDFH, $kept synchronizer first stages kept"
