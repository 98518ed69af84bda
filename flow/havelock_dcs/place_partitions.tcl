set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set master [[$block findInst u_part_nw] getMaster]
set part_width [ord::dbu_to_microns [$master getWidth]]

# The north pair sits on the common grid of the partition's M4 and M6 pin
# tracks, at least the minimum channel above the south pair.
set dbu [$block getDbUnitsPerMicron]
set track_grid [expr {round(0.192 * $dbu)}]
set lowest [expr {[$master getHeight] + round($::env(CHANNEL_MIN) * $dbu)}]
set north_y [ord::dbu_to_microns [expr {(($lowest + $track_grid - 1) / $track_grid) * $track_grid}]]

# WEST PAIR
place_macro -macro_name u_part_sw -location [list 0 0] -orientation R0
place_macro -macro_name u_part_nw -location [list 0 $north_y] -orientation R0

# EAST PAIR, MIRRORED
set east_x [expr {$die_width - $part_width}]
place_macro -macro_name u_part_se -location [list $east_x 0] -orientation MY
place_macro -macro_name u_part_ne -location [list $east_x $north_y] -orientation MY

foreach name {u_part_nw u_part_sw u_part_ne u_part_se} {
  [$block findInst $name] setPlacementStatus FIRM
}

# PLAIN CHANNELS
# The channel between each stacked pair carries only supply straps. Rows at
# the channels' height are cut back to the spine, so that no cell, tap or
# rail lands in a channel.
set west [[$block findInst u_part_sw] getBBox]
set north [[$block findInst u_part_nw] getBBox]
set east [[$block findInst u_part_se] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$north yMin] && [$box yMax] > [$west yMax]} {
    set site [$row getSite]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set first [expr {int(ceil(double([$west xMax]) / [$site getWidth])) * [$site getWidth]}]
    set sites [expr {([$east xMin] - $first) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# EDGE ROWS
# pdngen drops the vias of a rail that lies on or next to the die edge, so
# the rows at the north and south edges are removed and no cell depends on
# such a rail.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] + [$box dy] > [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
