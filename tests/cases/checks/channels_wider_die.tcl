# The die grows 12 um wider on the east side with the partitions left in
# place, so the east pair stands 12 um off the die edge.
set die [$block getDieArea]
set step [expr {12 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
