# level: partition
# expect: FAIL  keepouts: 1 cells inside macro halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 5000}]
    break
  }
}
