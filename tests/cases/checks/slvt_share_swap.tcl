# Every LVT cell of the partition whose SLVT twin exists takes it.
set libs [[$partition_block getDataBase] getLibs]
foreach inst [$partition_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin "[string range $name 0 end-1]SL"
  foreach lib $libs {
    set master [$lib findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      break
    }
  }
}
