# level: top
# expect: FAIL  pins: 1 pins on the east side
place_pin -pin_name axi_awvalid -layer M4 -location [list [ord::dbu_to_microns [[$block getDieArea] xMax]] 116.0] \
  -pin_size {0.192 0.024} -force_to_die_boundary
