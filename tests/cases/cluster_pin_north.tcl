set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name cfg_half -layer M5 -location [list $middle [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
