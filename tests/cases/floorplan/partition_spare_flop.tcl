# level: partition
# expect: 1 scan or data pins off their tie net
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh_* [$inst getName]]} {
    set spare $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set chain_net [[$inst findITerm QN] getNet]
    break
  }
}
[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_net
