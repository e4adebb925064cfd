# st_req has 15% of the period from its register to the pin, so the register and anything between it and
# the pin are fixed beside the pin before global placement, and the net gets no port buffer

set block [ord::get_db_block]
set bterm [$block findBTerm st_req]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set x [$pin_box xMin]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
foreach candidate [$block getRows] {
  if {[[$candidate getBBox] yMin] == [$core yMin]} {
    set row $candidate
  }
}
set site_width [[$row getSite] getWidth]
set y [[$row getBBox] yMin]

set net [$bterm getNet]
set_dont_touch [get_nets [$net getName]]
for {set depth 0} {$depth < 4} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break

  set width [[$driver getMaster] getWidth]
  set x [expr {(($x - $width - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  $driver setOrient [$row getOrient]
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  utl::info FLW 930 "[$driver getName] ([[$driver getMaster] getName]) fixed at the st_req pin"

  if {[string match SDF* [[$driver getMaster] getName]]} break
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  if {$input eq ""} break
  set net $input
}
