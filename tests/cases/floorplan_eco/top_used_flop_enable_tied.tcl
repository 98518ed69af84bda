# level: top
# expect: 1 scan or data pins on a tie net
# SE of the used spare flop goes back to its cluster's tie-low net, as if
# the change had stitched SI alone.
set spare ""
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "no used spare flop in the list"
}
set tie [$block findNet [regsub {_sdfh_[0-9]+$} [$spare getName] {}]_tie_low]
puts "case: [$spare getName]/SE to [$tie getName]"
$tie setDoNotTouch 0
[$spare findITerm SE] disconnect
[$spare findITerm SE] connect $tie
