set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# MACRO ROWS
# A plan line is: the core edge that the row is flush with (north or south),
# the orientation, the channel between neighbours in microns, then one
# instance pattern per macro from the west end.
set plan [open $::env(MACRO_PLAN)]
set placed {}
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set patterns [lassign $line edge orientation channel]
  set x [$core xMin]

  foreach pattern $patterns {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 911 "Macro plan: $pattern matches [llength $found] macros."
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]

    switch $edge {
      north {
        set y [expr {[$core yMax] - [$master getHeight]}]
      }
      south {
        set y [$core yMin]
      }
      default {
        utl::error FLW 912 "Macro plan: unknown edge $edge."
      }
    }

    $inst setOrient $orientation
    $inst setLocation $x $y

    # The pins must sit on their layer's tracks, so the macro moves off the
    # edge by the pins' offset from the track grid, never out of the core.
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        break
      }
    }
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
    set pin_box [$iterm getBBox]
    set offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step}]
    if {$offset} {
      if {$edge eq "north"} {
        set y [expr {$y - $offset}]
      } else {
        set y [expr {$y + $track_step - $offset}]
      }
      $inst setLocation $x $y
    }
    $inst setPlacementStatus LOCKED
    lappend placed [$inst getName]
    utl::info FLW 913 "Macro [$inst getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) $orientation."

    # Next macro starts one channel further east, on the site grid.
    set x [expr {$x + [$master getWidth] + round($channel * $dbu)}]
    set x [expr {$site_width * int(ceil(double($x - [$core xMin]) / $site_width)) + [$core xMin]}]
  }
}
close $plan

# COMPLETENESS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    utl::error FLW 914 "Macro plan: [$inst getName] has no place."
  }
}
