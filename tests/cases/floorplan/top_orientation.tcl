# level: top
# expect: FAIL  orientation: u_part_ne R0, expected MY
set partition [$block findInst u_part_ne]
$partition setPlacementStatus PLACED
$partition setOrient R0
