set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set master [[$block findInst u_part_nw] getMaster]
set part_width [ord::dbu_to_microns [$master getWidth]]
set part_height [ord::dbu_to_microns [$master getHeight]]

# WEST PAIR
place_macro -macro_name u_part_sw -location [list 0 0] -orientation R0
place_macro -macro_name u_part_nw -location [list 0 [expr {$die_height - $part_height}]] -orientation R0

# EAST PAIR, MIRRORED
set east_x [expr {$die_width - $part_width}]
place_macro -macro_name u_part_se -location [list $east_x 0] -orientation MY
place_macro -macro_name u_part_ne -location [list $east_x [expr {$die_height - $part_height}]] -orientation MY

foreach name {u_part_nw u_part_sw u_part_ne u_part_se} {
  [$block findInst $name] setPlacementStatus FIRM
}
