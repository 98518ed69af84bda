# level: top
# expect: FAIL  keepouts: 1 cells in the plain channels
set west [[$block findInst u_part_sw] getBBox]
set victim [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_ingress*] 0]
[$block findInst $victim] setLocation [expr {[$west xMax] / 2}] [expr {[$west yMax] + 2000}]
