# level: top
# expect: FAIL  scan: 1 hops between clock trees without a lockup latch
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $data
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
