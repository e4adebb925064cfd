# Cells added by the clock, stall and ECO scripts after the grid was built have no supply net until a
# global_connect, and the final database must not have a floating supply pin.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 962 "$floating supply pins on no net after global_connect"
}
