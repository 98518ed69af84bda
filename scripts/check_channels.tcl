set limit 10.0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[catch {
  if {![info exists ::env(CHANNEL_ODB)] || ![file readable $::env(CHANNEL_ODB)]} {
    error "cannot read the database that CHANNEL_ODB names"
  }
  read_db $::env(CHANNEL_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne "havelock_dcs"} {
    error "$::env(CHANNEL_ODB) holds [$block getName], not havelock_dcs"
  }
  if {[info exists ::env(CHANNEL_CASE)] && $::env(CHANNEL_CASE) ne ""} {
    source $::env(CHANNEL_CASE)
  }

  set die [$block getDieArea]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcs_partition"} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  if {[dict size $boxes] != 4} {
    error "the top holds [dict size $boxes] partition instances, not 4"
  }

  # GAPS
  # Each partition looks north, south, east and west to the nearest
  # partition that faces it, else to the die edge. A gap between a west and
  # an east partition is the spine, which holds the top's logic and is no
  # plain channel. A channel between two partitions is judged once, from the
  # south or west one.
  set failures 0
  dict for {name box} $boxes {
    foreach side {north south east west} {
      set neighbour "die edge"
      switch $side {
        north { set gap [expr {[$die yMax] - [$box yMax]}] }
        south { set gap [expr {[$box yMin] - [$die yMin]}] }
        east  { set gap [expr {[$die xMax] - [$box xMax]}] }
        west  { set gap [expr {[$box xMin] - [$die xMin]}] }
      }
      dict for {other other_box} $boxes {
        if {$other eq $name} continue
        set x_overlap [expr {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]}]
        set y_overlap [expr {[$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]}]
        switch $side {
          north { set distance [expr {$x_overlap && [$other_box yMin] >= [$box yMin] ? [$other_box yMin] - [$box yMax] : ""}] }
          south { set distance [expr {$x_overlap && [$other_box yMax] <= [$box yMax] ? [$box yMin] - [$other_box yMax] : ""}] }
          east  { set distance [expr {$y_overlap && [$other_box xMin] >= [$box xMin] ? [$other_box xMin] - [$box xMax] : ""}] }
          west  { set distance [expr {$y_overlap && [$other_box xMax] <= [$box xMax] ? [$box xMin] - [$other_box xMax] : ""}] }
        }
        if {$distance ne "" && $distance < $gap} {
          set gap $distance
          set neighbour $other
        }
      }
      if {$neighbour ne "die edge" && $side in {south west}} continue
      if {$gap < 0} {
        puts [format "FAIL  %s %s: overlaps %s by %.3f um" $name $side $neighbour [um [expr {-$gap}]]]
        incr failures
      } elseif {$neighbour ne "die edge" && $side in {east west}} {
        puts [format "spine %s %s: %.3f um to %s" $name $side [um $gap] $neighbour]
      } elseif {$gap == 0} {
        puts [format "pass  %s %s: abuts %s" $name $side $neighbour]
      } else {
        set verdict [expr {[um $gap] <= $limit ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
        puts [format "%-5s %s %s: channel of %.3f um to %s" $verdict $name $side [um $gap] $neighbour]
      }
    }
  }
} message]} {
  puts "channel widths FAIL: cannot run: $message"
  exit 1
}

puts "channel widths [expr {$failures ? "FAIL" : "pass"}]: plain channels at most $limit um, $failures over"
exit [expr {$failures > 0}]
