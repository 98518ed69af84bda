read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]

# OUTLINES
set die [$block getDieArea]
puts $handle "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "cell"}]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS AND MESH
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}} {
        puts $handle "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
}
close $handle
