# The first used gate of the change's list is left off it.
set names [lsort -dictionary [dict keys $used]]
set name [lindex [lsearch -all -inline -regexp $names {_(inv|buf|nand2|nor2|aoi22|oai22|xor2)_[0-9]+$}] 0]
if {$name eq ""} {
  error "no used spare gate in the list"
}
puts "case: leaving $name off the list"
set used [dict remove $used $name]
