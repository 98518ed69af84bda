set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_depth 0.5

# STRAP KEEP-OUT
# Signal pins on the strap layer stay clear of the straps and their spacing.
set strap_layer $::env(PDN_PIN_LAYER)
set strap_pitch $::env(PDN_STRAP_PITCH)
lassign $::env(PDN_M6_STRAP) strap_offset strap_width strap_spacing
set strap_band_start [expr {$strap_offset - $strap_spacing}]
set strap_band_end [expr {$strap_offset + 2 * $strap_width + 2 * $strap_spacing}]
set strap_origin [expr {double([[$block getCoreArea] yMin]) / $dbu}]

proc free_track {layer_name position} {
  upvar 1 strap_layer strap_layer strap_pitch strap_pitch strap_origin origin
  upvar 1 strap_band_start band_start strap_band_end band_end
  if {$layer_name ne $strap_layer} {
    return 1
  }
  set phase [expr {fmod($position - $origin + $strap_pitch, $strap_pitch)}]
  return [expr {$phase < $band_start || $phase > $band_end}]
}

# PORT LISTS
# A plan line is: edge, start and end as fractions of the edge (from its
# south or west end), layers joined by commas, then the ports in order.
# A bus pattern expands to its bits in ascending order.
set plan [open $::env(PIN_PLAN)]
set placed {}
set taken {}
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
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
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

  switch $edge {
    east - west {
      set edge_length [expr {double([$die dy]) / $dbu}]
    }
    north - south {
      set edge_length [expr {double([$die dx]) / $dbu}]
    }
    default {
      utl::error FLW 902 "Pin plan: unknown edge $edge."
    }
  }

  # PLACEMENT ALONG THE EDGE
  # Neighbouring pins alternate between the layers. Each pin takes the free
  # track of its layer nearest to its even share of the span.
  set count [llength $names]
  set step [expr {($end - $start) * $edge_length / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set target [expr {$start * $edge_length + ($i + 0.5) * $step}]

    set best ""
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {[dict exists $taken $layer_name,$track] || ![free_track $layer_name $position]} {
        continue
      }
      if {$best eq "" || abs($position - $target) < abs($best - $target)} {
        set best $position
        set best_track $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 905 "Pin plan: no free $layer_name track for $name."
    }
    dict set taken $layer_name,$best_track 1

    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $best]
        set size [list $pin_depth $width]
      }
      west {
        set location [list [expr {double([$die xMin]) / $dbu}] $best]
        set size [list $pin_depth $width]
      }
      north {
        set location [list $best [expr {double([$die yMax]) / $dbu}]]
        set size [list $width $pin_depth]
      }
      south {
        set location [list $best [expr {double([$die yMin]) / $dbu}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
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
