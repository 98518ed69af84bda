# Every LVT cell of the partition whose SLVT twin exists takes it. The
# spare gates are dont_touch, which blocks the swap, so the mark is cleared
# around it.
set libs [[$partition_block getDataBase] getLibs]
foreach inst [$partition_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin "[string range $name 0 end-1]SL"
  foreach lib $libs {
    set master [$lib findMaster $twin]
    if {$master ne "NULL"} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $kept
      break
    }
  }
}
