# level: top
# expect: 0 of 1 used spare flops on a chain, 1 on none
# The used spare flop is cut out of its chain again: the next flop's SI goes
# back to the net that feeds the spare's SI.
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
set bypass [[$spare findITerm SI] getNet]
set moved 0
foreach iterm [[[$spare findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    puts "case: [[$iterm getInst] getName]/SI from [$spare getName] to [$bypass getName]"
    $iterm disconnect
    $iterm connect $bypass
    incr moved
  }
}
if {!$moved} {
  error "no SI on the output of [$spare getName]"
}
