# The plain cluster nearest the south-east corner goes, with its tie net, so
# the cells between it and the east pin band lie more than 20 um from a spare.
# Its dont_touch marks are cleared first, because they block the removal.
set corner ""
foreach inst [$block getInsts] {
  if {![string match spare_plain_*_tielo_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$corner eq "" || $x - $y > [lindex $corner 0]} {
    set corner [list [expr {$x - $y}] [regsub {_tielo_[0-9]+$} [$inst getName] {}]]
  }
}
if {$corner eq ""} {
  error "no plain cluster to remove"
}
set cluster [lindex $corner 1]
puts "case: removing $cluster"

set net [$block findNet ${cluster}_tie_low]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy $net
