# level: partition
# expect: 7 chains stitched of 8, 1 open
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    $scan_in disconnect
    break
  }
}
