# Cells added by the clock, stall and ECO scripts after the grid was built have no supply net until a
# global_connect, which passes over cells held with dont_touch, so those are tied by hand.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $kind]
    $inst setDoNotTouch $held
    if {[$iterm getNet] eq "NULL"} {
      incr floating
    } else {
      incr tied
    }
  }
}
utl::info FLW 963 "$tied supply pins tied by hand"
if {$floating} {
  utl::error FLW 962 "$floating supply pins on no net"
}
