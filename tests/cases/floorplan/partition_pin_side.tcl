# level: partition
# expect: FAIL  pins: 1 pins on the north edge
place_pin -pin_name rdq_valid -layer M5 -location [list 40.0 [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
