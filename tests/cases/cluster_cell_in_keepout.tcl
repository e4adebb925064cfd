set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram $inst
    break
  }
}
set box [$sram getBBox]

# one flop of the bank controller, half a micron below the sram
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 0.54]}]
    break
  }
}
