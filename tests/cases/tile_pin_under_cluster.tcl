set block [ord::get_db_block]
set cluster [[$block findInst u_cluster_2] getBBox]
set middle [ord::dbu_to_microns [expr {([$cluster xMin] + [$cluster xMax]) / 2}]]
place_pin -pin_name ring_in_valid -layer M5 -location [list $middle [ord::dbu_to_microns [[$block getDieArea] yMin]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
