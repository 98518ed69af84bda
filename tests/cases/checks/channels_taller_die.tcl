# The die grows 4 um taller and the north pair moves up with it, which opens
# both stacked channels to about 12 um.
set units [$block getDbUnitsPerMicron]
set step [expr {4 * $units}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]]
foreach name {u_part_nw u_part_ne} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
}
