# level: partition
# expect: pins face west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setPlacementStatus PLACED
    $inst setOrient $flipped
    break
  }
}
