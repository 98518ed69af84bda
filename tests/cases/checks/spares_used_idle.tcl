# A free spare NOR2 of the first used spare's cluster is added to the list,
# though all its inputs stay on their tie net.
set first [lindex [lsort -dictionary [dict keys $used]] 0]
if {$first eq ""} {
  error "the list of used spares is empty"
}
set cluster [lindex [dict get $used $first] 1]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[string match ${cluster}_nor2_* $inst] && ![dict exists $used $inst]} {
    set name $inst
    break
  }
}
puts "case: listing $name as used"
dict set used $name [list [[[$block findInst $name] getMaster] getName] $cluster "idle NOR"]
