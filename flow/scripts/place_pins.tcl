set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pin_depth 0.5

# PORT LISTS
# A plan line is: edge, start and end as fractions of the edge (from its
# south or west end), layers joined by commas, then the ports in order.
# A bus pattern expands to its bits in ascending order.
set plan [open $::env(PIN_PLAN)]
set placed {}
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports [lassign $line edge start end layer_list]
  set layers [split $layer_list ,]

  set names {}
  foreach pattern $ports {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name] && $name ni $placed} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} {
          set index 0
        }
        lappend bits [list $index $name]
        unset index
      }
    }
    if {![llength $bits]} {
      utl::error FLW 901 "Pin plan: $pattern matches no port."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
      lappend placed [lindex $bit 1]
    }
  }

  # PLACEMENT ALONG THE EDGE
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set position $start
  if {$count > 1} {
    set position [expr {$start + $step / 2.0}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      east {
        set location [list $die_width [expr {$position * $die_height}]]
        set size [list $pin_depth $width]
      }
      west {
        set location [list 0 [expr {$position * $die_height}]]
        set size [list $pin_depth $width]
      }
      north {
        set location [list [expr {$position * $die_width}] $die_height]
        set size [list $width $pin_depth]
      }
      south {
        set location [list [expr {$position * $die_width}] 0]
        set size [list $width $pin_depth]
      }
      default {
        utl::error FLW 902 "Pin plan: unknown edge $edge."
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
close $plan

# COMPLETENESS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 903 "Pin plan: port [$bterm getName] has no place."
  }
}
utl::info FLW 904 "Pin plan: [llength $placed] ports placed."
