set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [$tech getManufacturingGrid]

# MACRO LEGALITY
# Every macro must be fixed inside the core, on the site and manufacturing
# grids, with all its signal pins on its east edge and on their layer's
# tracks, and no other macro under it.
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 939 "Macro $name is not fixed ([$inst getPlacementStatus])."
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 940 "Macro $name lies outside the core."
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 933 "Macro $name is off the site or manufacturing grid."
    incr faults
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] != [$box xMax]} {
      utl::warn FLW 934 "Macro $name has pin [[$iterm getMTerm] getName] off its east edge ([$inst getOrient])."
      incr faults
      break
    }
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step} {
      utl::warn FLW 938 "Macro $name has pin [[$iterm getMTerm] getName] off the [$pin_layer getName] tracks."
      incr faults
      break
    }
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::warn FLW 935 "Macros [$first getName] and [$second getName] overlap."
      incr faults
    }
  }
}

if {$faults} {
  utl::error FLW 936 "Macro check: $faults faults."
}
utl::info FLW 937 "Macro check: [llength $macros] macros legal."
