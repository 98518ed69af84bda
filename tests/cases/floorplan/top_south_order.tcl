# level: top
# expect: FAIL  order: south pin 9 is upd1_data[0]
set first [[lindex [[$block findBTerm {upd0_data[0]}] getBPins] 0] getBBox]
set second [[lindex [[$block findBTerm {upd1_data[0]}] getBPins] 0] getBBox]
set first_x [ord::dbu_to_microns [expr {([$first xMin] + [$first xMax]) / 2}]]
set second_x [ord::dbu_to_microns [expr {([$second xMin] + [$second xMax]) / 2}]]
place_pin -pin_name {upd0_data[0]} -layer M7 -location [list $second_x 0] -pin_size {0.032 0.192} -force_to_die_boundary
place_pin -pin_name {upd1_data[0]} -layer M5 -location [list $first_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
