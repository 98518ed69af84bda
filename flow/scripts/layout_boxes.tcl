read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]

# OUTLINE
set die [$block getDieArea]
puts $handle "outline [$block getName] R0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES
# Fillers, taps and decaps are left out, since they would fill every row.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* $name]} {
    set kind spare
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $handle "$kind $name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SIGNAL PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $handle "pin [$bterm getName] R0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# POWER STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $::env(PICTURE_STRAPS)} {
        puts $handle "strap $layer R0 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $handle
