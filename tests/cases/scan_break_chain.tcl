# chain 3 skips the flop at position 400: its successor's SI moves to the QN net two places back
foreach name {SCAN_DB SCAN_RECORD SCAN_BROKEN_DB} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan case: $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set flops {}
set record [open $::env(SCAN_RECORD)]
while {[gets $record line] >= 0} {
  if {[regexp {^3 (399|401) \S+ \S+ (\S+)$} $line -> position name]} {
    dict set flops $position $name
  }
}
close $record
if {[dict size $flops] != 2} {
  puts "FAIL scan case: chain 3 has no flops 399 and 401 in $::env(SCAN_RECORD)"
  exit 1
}

set earlier [$block findInst [dict get $flops 399]]
set later [$block findInst [dict get $flops 401]]
if {$earlier eq "NULL" || $later eq "NULL"} {
  puts "FAIL scan case: flops of chain 3 not in $::env(SCAN_DB)"
  exit 1
}
set si [$later findITerm SI]
set source [[$earlier findITerm QN] getNet]
puts "reconnect [$later getName]/SI from [[$si getNet] getName] to [$source getName]"
$si disconnect
$si connect $source
write_db $::env(SCAN_BROKEN_DB)
