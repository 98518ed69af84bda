# Bit 5 of the two update lanes trade places on the south edge.
set first [$block findBTerm {upd0_data[5]}]
set second [$block findBTerm {upd1_data[5]}]
$first rename swap_name
$second rename {upd0_data[5]}
$first rename {upd1_data[5]}
