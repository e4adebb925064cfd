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

# m7 straps in the middle of each free stretch between the reserved bands: a vdd and vss pair on the west clusters'
# centre column and one on the east clusters', where the sign-off analysis draws each cluster's power from its M6
# pins, and the same pairs repeat every band period over the spine
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plover_cluster"} {
    set box [$inst getBBox]
    lappend clusters [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set clusters [lsort -real -unique $clusters]
if {[llength $clusters] != 2} {
  utl::error FLW 922 "expected two cluster centre columns, found [llength $clusters]"
}
lassign $clusters west_centre east_centre
set band_period [expr {$core_width / $::env(TILE_M7_BANDS)}]
set centre_step [expr {fmod($east_centre - $west_centre, $band_period)}]
# 0.64 um is the deck's widest M7 (M7.W.2), which the 0.70 um straps broke in run t12s
set m7_width 0.64
set m7_pair 0.88
foreach centre [list [expr {$west_centre - $core_x0}] [expr {$west_centre + $centre_step - $core_x0}]] {
  set m7_offset [expr {fmod($centre - $m7_pair / 2.0, $band_period)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pair - $m7_width}] -pitch $band_period \
    -offset $m7_offset -starts_with POWER
}

# m8 and m9 carry nothing else, so both are covered with pairs of straps just under the deck's 2 um width limit,
# 6 um a pair, which leaves each rail a third of the layer
set wide_width $::env(TILE_WIDE_STRAP)
set wide_pitch $::env(TILE_WIDE_PITCH)
set wide_spacing [expr {$wide_pitch / 2.0 - $wide_width}]
add_pdn_stripe -grid core -layer M8 -width $wide_width -spacing $wide_spacing -pitch $wide_pitch -offset 1.0 \
  -starts_with POWER -snap_to_grid

# m9 the same, so every 16 um bump pad covers at least two straps of its own net
add_pdn_stripe -grid core -layer M9 -width $wide_width -spacing $wide_spacing -pitch $wide_pitch -offset 1.0 \
  -starts_with POWER -snap_to_grid

# v6 and v8 arrays need a wider cut pitch than pdngen's default to meet the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# clusters take the m7 straps on their m6 pins
define_pdn_grid -macro -cells plover_cluster -name cluster -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}

# srams take the m5 straps on their m4 pins
define_pdn_grid -macro -cells {fakeram_256x128 fakeram7_2048x39} -name sram -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
