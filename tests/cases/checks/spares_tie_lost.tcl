# Input A of the first spare NAND of a plain cluster moves to the tie-low
# net of another cluster. The cell and both nets are dont_touch, which
# blocks the move until it is cleared.
set names [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]]
set name [lindex [lsearch -all -inline -glob $names spare_plain_*_nand2_*] 0]
if {$name eq ""} {
  error "no spare NAND to move"
}
set cluster [regsub {_nand2_[0-9]+$} $name {}]
set other [lindex [lsearch -all -inline -not -glob [lsearch -all -inline -glob $names spare_*_tielo_*] ${cluster}_*] 0]
set inst [$block findInst $name]
set own_net [$block findNet ${cluster}_tie_low]
set other_net [$block findNet [regsub {_tielo_[0-9]+$} $other {}]_tie_low]
puts "case: moving $name/A to [$other_net getName]"

foreach object [list $inst $own_net $other_net] {
  $object setDoNotTouch 0
}
set pin [$inst findITerm A]
$pin disconnect
$pin connect $other_net
foreach object [list $inst $own_net $other_net] {
  $object setDoNotTouch 1
}
