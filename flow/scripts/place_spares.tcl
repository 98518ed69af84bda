set ::db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# Each cluster is two rows of cells, listed row by row. Register clusters
# have twice the logic gates and three flops.
set plain_rows {
  {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 TIELOx1}
  {AOI22x1 OAI22x1 XOR2x1 SDFHx1}
}
set register_rows {
  {INVx2 INVx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NAND2x1 NAND2x1 TIELOx1 TIEHIx1}
  {NOR2x1 NOR2x1 NOR2x1 NOR2x1 AOI22x1 AOI22x1 OAI22x1 OAI22x1 XOR2x1}
  {SDFHx1 SDFHx1 SDFHx1}
}
# The register clusters' NANDs and AOI22s hang on the tie-high cell, which
# halves the load on the tie-low net.
set high_kinds {NAND2x1 AOI22x1}
set ::flavour _ASAP7_75t_L

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set ::reach [expr {round($::env(SPARE_PLACE_REACH) * $dbu)}]

# STANDARD-CELL AREA
# A spot is free where rows cover it and no macro, placement blockage or
# pin band lies over it. The rows already stop at each macro's halo.
set band [expr {round($::env(SPARE_PIN_BAND) * $dbu)}]
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend ::keepouts [list [expr {max([$die xMin], [$box xMin] - $band)}] [expr {max([$die yMin], [$box yMin] - $band)}] \
      [expr {min([$die xMax], [$box xMax] + $band)}] [expr {min([$die yMax], [$box yMax] + $band)}]]
  }
}
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::row_height [expr {[lindex $::rows 0 3] - [lindex $::rows 0 1]}]

proc row_at {x y} {
  foreach row $::rows {
    if {$y >= [lindex $row 1] && $y < [lindex $row 3] && $x >= [lindex $row 0] && $x < [lindex $row 2]} { return $row }
  }
  return {}
}

proc area_free {x_min y_min x_max y_max} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} { return 0 }
  }
  for {set y $y_min} {$y < $y_max} {incr y $::row_height} {
    set row [row_at $x_min $y]
    if {![llength $row] || $x_max > [lindex $row 2]} { return 0 }
  }
  return 1
}

proc cluster_size {contents} {
  set width 0
  foreach row $contents {
    set row_width 0
    foreach kind $row {
      incr row_width [[$::db findMaster $kind$::flavour] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  return [list $width [expr {[llength $contents] * $::row_height}]]
}

# The free spot nearest to a point, searched outward in row steps up to a
# limit, with the cluster's lower left corner on a row and a site.
proc free_spot {x y contents limit} {
  lassign [cluster_size $contents] width height
  set step $::row_height
  for {set radius 0} {$radius <= $limit} {incr radius $step} {
    set best {}
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set left [expr {$x + $dx - $width / 2}]
        set row [row_at $left [expr {$y + $dy - $height / 2}]]
        if {![llength $row]} continue
        set site [lindex $row 5]
        set left [expr {[lindex $row 0] + (($left - [lindex $row 0]) / $site) * $site}]
        set bottom [lindex $row 1]
        if {[area_free $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]} {
          return [list $left $bottom]
        }
      }
    }
  }
  return {}
}

# LOGIC CELLS
# Reach is measured from every cell that has a signal pin, so taps and fill
# do not count.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}
set cells {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set x_list [lsort -integer [lmap cell $cells {lindex $cell 0}]]
set y_list [lsort -integer [lmap cell $cells {lindex $cell 1}]]
set x_min [lindex $x_list 0]
set x_max [lindex $x_list end]
set y_min [lindex $y_list 0]
set y_max [lindex $y_list end]

# CLUSTER SITES
# The register clusters stand at the centre of their register block. The
# plain clusters take a regular grid over the span of the logic cells, each
# point moved to the nearest free spot within half a pitch, and points that
# reach no cell are dropped. Cells that the grid still leaves too far, in
# macro channels and beside halos, get a cluster of their own.
set clusters {}
foreach entry $::env(SPARE_REGISTER_BLOCKS) {
  lassign [split $entry :] prefix clock
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $prefix/* [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    utl::error FLW 964 "Spares: no cell of the register block $prefix."
  }
  set spot [free_spot [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $register_rows [expr {4 * $pitch}]]
  if {![llength $spot]} {
    utl::error FLW 965 "Spares: no free spot beside $prefix."
  }
  lappend clusters [list register $spot $clock [string map {/ _} $prefix]]
}

set plain_clock $::env(SPARE_CLOCK)
set columns [expr {max(1, int(ceil(double($x_max - $x_min) / $pitch)))}]
set grid_rows [expr {max(1, int(ceil(double($y_max - $y_min) / $pitch)))}]
lassign [cluster_size $plain_rows] plain_width plain_height
lassign [cluster_size $register_rows] register_width register_height
set ::centres {}
foreach cluster $clusters {
  lassign [lindex $cluster 1] left bottom
  lappend ::centres [list [expr {$left + $register_width / 2}] [expr {$bottom + $register_height / 2}]]
}
proc covered {x y} {
  foreach centre $::centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $::reach} { return 1 }
  }
  return 0
}

set grid_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_min + round(($column + 0.5) * ($x_max - $x_min) / double($columns))}]
    set y [expr {$y_min + round(($row + 0.5) * ($y_max - $y_min) / double($grid_rows))}]
    set spot [free_spot $x $y $plain_rows [expr {$pitch / 2}]]
    if {![llength $spot]} continue
    set centre_x [expr {[lindex $spot 0] + $plain_width / 2}]
    set centre_y [expr {[lindex $spot 1] + $plain_height / 2}]
    set useful 0
    foreach cell $cells {
      if {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y) <= $::reach} {
        set useful 1
        break
      }
    }
    if {!$useful} continue
    lappend clusters [list plain $spot $plain_clock grid_$row\_$column]
    lappend ::centres [list $centre_x $centre_y]
    incr grid_count
  }
}

set fill_count 0
foreach cell [lsort -integer -index 1 [lsort -integer -index 0 $cells]] {
  lassign $cell x y
  if {[covered $x $y]} continue
  set spot [free_spot $x $y $plain_rows [expr {2 * $pitch}]]
  if {![llength $spot]} {
    utl::error FLW 966 [format "Spares: no free spot near the cell at (%.2f, %.2f) um." \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  incr fill_count
  lappend clusters [list plain $spot $plain_clock fill_$fill_count]
  lappend ::centres [list [expr {[lindex $spot 0] + $plain_width / 2}] [expr {[lindex $spot 1] + $plain_height / 2}]]
}

# REDUNDANT CLUSTERS
# A plain cluster goes when every cell in its reach is also in the reach of
# another, which thins the grid where halos and channels bunch its points.
# Where later stages fill the gaps between the cells placed so far, as the
# clock trunk does in the spine, every grid point is kept (SPARE_PRUNE 0).
set dropped 0
if {$::env(SPARE_PRUNE)} {
  set cover {}
  foreach cell $cells {
    set count 0
    foreach centre $::centres {
      if {abs([lindex $cell 0] - [lindex $centre 0]) + abs([lindex $cell 1] - [lindex $centre 1]) <= $::reach} { incr count }
    }
    lappend cover $count
  }
  for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $clusters $index 0] ne "plain"} continue
    lassign [lindex $::centres $index] centre_x centre_y
    set inside {}
    set needed 0
    for {set cell 0} {$cell < [llength $cells]} {incr cell} {
      if {abs([lindex $cells $cell 0] - $centre_x) + abs([lindex $cells $cell 1] - $centre_y) > $::reach} continue
      if {[lindex $cover $cell] < 2} {
        set needed 1
        break
      }
      lappend inside $cell
    }
    if {$needed} continue
    foreach cell $inside {
      lset cover $cell [expr {[lindex $cover $cell] - 1}]
    }
    set clusters [lreplace $clusters $index $index]
    set ::centres [lreplace $::centres $index $index]
    incr dropped
  }
}

# CLUSTERS
# Every input is tied inside its cluster, flops included (D, SE and SI),
# and outputs stay open. Gates are kept from repair. Flops are not, since
# the tree builder stops at a dont_touch sink, and their clock pin joins
# the ungated clock net of their area, so that the tree reaches them.
set cell_count 0
set area 0
set kept {}
set kept_nets {}
foreach cluster $clusters {
  lassign $cluster kind spot clock name
  set contents [expr {$kind eq "register" ? $register_rows : $plain_rows}]
  set prefix spare_${kind}_$name
  set low_net [odb::dbNet_create $block ${prefix}_tie_low]
  set high_net NULL
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    utl::error FLW 967 "Spares: no clock net $clock for $prefix."
  }
  lassign $spot left bottom
  set index 0
  set y $bottom
  set ties {}
  set loads {}
  foreach row $contents {
    set x $left
    set orient [lindex [row_at $left $y] 4]
    foreach kind_name $row {
      set master [$::db findMaster $kind_name$::flavour]
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [regsub {x[0-9]+$} $kind_name {}]]_$index]
      incr index
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr cell_count
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      if {[string match TIE* $kind_name]} {
        lappend ties $kind_name $inst
      } else {
        lappend loads $kind_name $inst
      }
    }
    incr y $::row_height
  }

  foreach {kind_name inst} $ties {
    if {$kind_name eq "TIEHIx1"} {
      set high_net [odb::dbNet_create $block ${prefix}_tie_high]
      [$inst findITerm H] connect $high_net
    } else {
      [$inst findITerm L] connect $low_net
    }
  }
  foreach {kind_name inst} $loads {
    set net $low_net
    if {$high_net ne "NULL" && $kind_name in $high_kinds} {
      set net $high_net
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $net
      }
    }
  }

  foreach {kind_name inst} [concat $ties $loads] {
    if {![string match SDF* $kind_name]} {
      lappend kept $inst
    }
  }
  lappend kept_nets $low_net
  if {$high_net ne "NULL"} {
    lappend kept_nets $high_net
  }
}
# Ties and gates are kept only once they are wired and supplied, since a
# dont_touch instance takes no new connection, global ones included.
global_connect
foreach object [concat $kept $kept_nets] {
  $object setDoNotTouch 1
}

utl::info FLW 968 [format "Spares: %d clusters (%d register, %d of a %d x %d grid of %.1f um, %d more for cells beyond %.1f um, %d dropped as redundant), %d cells, %.1f um2." \
  [llength $clusters] [llength $::env(SPARE_REGISTER_BLOCKS)] $grid_count $columns $grid_rows $::env(SPARE_PITCH) \
  $fill_count $::env(SPARE_PLACE_REACH) $dropped $cell_count [expr {double($area) / $dbu / $dbu}]]
