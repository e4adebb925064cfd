# A net that keeps a port's name but no longer reaches the port reads as the port itself in the written
# Verilog, which shorts a buffer inserted at that port. Such names are swapped with the port's own net.
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  set name [$bterm getName]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other eq "NULL"} continue
  set port_name [$port_net getName]
  $other rename "${name}_swap"
  $port_net rename $name
  $other rename $port_name
  incr swapped
}
utl::info FLW 985 "$swapped port nets given their ports' names"
