# level: partition
# expect: FAIL  utilization
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for {set i 0} {$i < 5000} {incr i} {
  set inst [odb::dbInst_create $block $master planted_$i]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
