set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and spine straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# m7 straps in the first two thirds of each band period, one pair a period, so they land on every cluster's m6 pins at that pitch
# and stay clear of the chip's reserved bands in the last third
set m7_width 0.544
set band_period [expr {$core_width / $::env(TILE_M7_BANDS)}]
set m7_offset [expr {$band_period / 6.0}]
set m7_spacing [expr {$band_period / 3.0 - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_period -offset $m7_offset \
  -starts_with POWER -snap_to_grid

# m8 pairs every 25 um carry the bump current across to the m7 straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0 -starts_with POWER -snap_to_grid

# bumps at a 50 um pitch over the whole core, one m9 strap under each bump column, columns alternating vdd and vss
set bump_pitch $::env(TILE_BUMP_PITCH)
set bump_columns [expr {int(round($core_width / $bump_pitch))}]
set bump_rows [expr {int(round($core_height / $bump_pitch))}]
set bump_x0 [expr {$core_x0 + ($core_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {$core_y0 + ($core_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set m9_width 1.6
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
  -pitch [expr {2.0 * $bump_pitch}] -offset [expr {$bump_x0 - $core_x0}] -starts_with POWER

# v6 and v8 arrays need a wider cut pitch than pdngen's default to meet the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# clusters take the m7 straps on their m6 pins
define_pdn_grid -macro -cells plover_cluster -name cluster -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams take the m5 straps on their m4 pins
define_pdn_grid -macro -cells {fakeram_256x128 fakeram7_2048x39} -name sram -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}


# bump feed points for the sign-off configuration, five points along the strap under each 16 um pad
set pad_half [expr {$::env(TILE_BUMP_PAD) / 2.0}]
set sources(VDD) {}
set sources(VSS) {}
for {set column 0} {$column < $bump_columns} {incr column} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    foreach step {-1.0 -0.5 0.0 0.5 1.0} {
      lappend sources($net) [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $pad_half}]]
    }
  }
}

file mkdir [file dirname $::env(TILE_BUMP_FILE)]
# entries of the sign-off configuration's power table
set bump_file [open $::env(TILE_BUMP_FILE) w]
foreach net {VDD VSS} {
  puts $bump_file "sources.$net = \["
  puts $bump_file "  [join $sources($net) ",\n  "],"
  puts $bump_file "\]"
}
close $bump_file
utl::info FLW 920 "$bump_columns x $bump_rows bumps at $bump_pitch um, feed points in $::env(TILE_BUMP_FILE)"
