set failures 0
source [file join [file dirname [info script]] spares_used.tcl]

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

# Edge of the die that a pin touches: south, north, west, east or inside.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc centroid_x {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The cell pin or input port that drives a net, or NULL.
proc chain_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port or divider output at the root of a clock net, through the tree's
# buffers, inverters and gates.
proc clock_tree {net} {
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [chain_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *u_axi_clk_buf [string map {\\ {}} [$inst getName]]]} {
      return axi_clk
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

if {[catch {
  # INPUTS
  set level $::env(FLOORPLAN_LEVEL)
  set targets [dict create \
    partition {design dcs_partition utilization {0.50 0.70} aspect {1.25 1.35} pin_layers {M4 M6} macro_channel {8.0 10.0}} \
    top {design havelock_dcs utilization {0.0 0.70} spine {29.9 30.1} channel_max 10.0 pin_layers {M5 M7}}]
  set target [dict get $targets $level]
  set design [dict get $target design]
  set chain_max 600

  foreach file [list $::env(FLOORPLAN_ODB) $::env(FLOORPLAN_VARS) signoff/$design.limits.toml] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $::env(FLOORPLAN_ODB)
  source $::env(FLOORPLAN_VARS)
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    error "$::env(FLOORPLAN_ODB) holds [$block getName], not $design"
  }

  set limits [dict create]
  set handle [open signoff/$design.limits.toml]
  set section ""
  foreach line [split [read $handle] "\n"] {
    regexp {^\[(\w+)\]} $line -> section
    if {$section eq "routing" && [regexp {^(\w+)\s*=\s*"(\w+)"} $line -> key value]} {
      dict set limits $key $value
    }
  }
  close $handle
  set used [read_spares_used [expr {[info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : ""}]]

  # Bad inputs for this check's own tests are applied here, to the loaded
  # database, settings and list of used spares.
  if {[info exists ::env(FLOORPLAN_CASE)]} {
    source $::env(FLOORPLAN_CASE)
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set macros {}
  set cells {}
  set unplaced {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  result placement [expr {![llength $unplaced]}] "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [lrange $unplaced 0 4]"

  # OUTLINE AND MACROS
  if {$level eq "partition"} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    lassign [dict get $target aspect] low high
    result outline [expr {$aspect >= $low && $aspect <= $high}] \
      [format "%.1f x %.1f um, %.3f tall to 1 wide" [um [$die dx]] [um [$die dy]] $aspect]

    # Flush means less than a row from the core edge, since a macro is put
    # on its pins' track grid.
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set rows {north {} south {}}
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height} {
        dict lappend rows north $macro
      } elseif {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $row_height} {
        dict lappend rows south $macro
      } else {
        result macros 0 "[$macro getName] is flush with neither the north nor the south edge"
      }
      set east [expr {[centroid_x $macro] > ([$box xMin] + [$box xMax]) / 2.0}]
      result orientation $east "[$macro getName] [$macro getOrient], pins face [expr {$east ? "east" : "west"}]"
    }
    lassign [dict get $target macro_channel] low high
    dict for {edge row} $rows {
      result macros [expr {[llength $row] == 3}] "[llength $row] macros flush with the $edge edge"
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
      if {[llength $row]} {
        set west_gap [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]
        result macros [expr {$west_gap >= 0 && $west_gap < $row_height}] "$edge row starts at the west core edge"
      }
      for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [um [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr {$i - 1}]] getBBox] xMax]}]]
        result keepouts [expr {$gap >= $low && $gap <= $high}] [format "%s channel %d is %.2f um" $edge $i $gap]
      }
    }
  } else {
    set expected {u_part_nw R0 u_part_sw R0 u_part_ne MY u_part_se MY}
    set partitions [dict create]
    foreach macro $macros {
      dict set partitions [$macro getName] $macro
    }
    result macros [expr {[lsort [dict keys $partitions]] eq [lsort [dict keys $expected]]}] \
      "partition instances [lsort [dict keys $partitions]]"
    set masters {}
    dict for {name macro} $partitions {
      lappend masters [[$macro getMaster] getName]
    }
    result macros [expr {[lsort -unique $masters] eq "dcs_partition"}] "one abstract: [lsort -unique $masters]"

    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    dict for {name orient} $expected {
      set macro [dict get $partitions $name]
      set box [$macro getBBox]
      result orientation [expr {[$macro getOrient] eq $orient}] "$name [$macro getOrient], expected $orient"
      set inner [expr {abs([centroid_x $macro] - $centre) < abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
      result orientation $inner "$name pins face [expr {$inner ? "the spine" : "away from the spine"}]"
      set west [string match *w $name]
      set north [string match *_n? $name]
      set flush_x [expr {$west ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
      set row_height [[[lindex [$block getRows] 0] getBBox] dy]
      set flush_y [expr {$north ? [$die yMax] - [$box yMax] < $row_height : [$box yMin] == [$die yMin]}]
      result macros [expr {$flush_x && $flush_y}] "$name in its corner of the die, within a row of its edges"
    }

    set nw [[dict get $partitions u_part_nw] getBBox]
    set sw [[dict get $partitions u_part_sw] getBBox]
    set ne [[dict get $partitions u_part_ne] getBBox]
    set se [[dict get $partitions u_part_se] getBBox]
    set spine [um [expr {[$ne xMin] - [$nw xMax]}]]
    lassign [dict get $target spine] low high
    result outline [expr {$spine >= $low && $spine <= $high && [$se xMin] - [$sw xMax] == [$ne xMin] - [$nw xMax]}] \
      [format "spine %.3f um wide" $spine]
    set channels [list \
      [odb::new_Rect [$sw xMin] [$sw yMax] [$sw xMax] [$nw yMin]] \
      [odb::new_Rect [$se xMin] [$se yMax] [$se xMax] [$ne yMin]]]
    foreach channel $channels {
      result keepouts [expr {[um [$channel dy]] <= [dict get $target channel_max]}] \
        [format "channel between stacked partitions %.2f um" [um [$channel dy]]]
    }
  }

  # UTILIZATION
  # Fillers and decaps are left out, so that a routed database can be read.
  set cell_area 0.0
  foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$level eq "top"} {
      set area [expr {$area - [um [$box getDX]] * [um [$box getDY]]}]
    } else {
      set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set utilization [expr {$cell_area / $area}]
  lassign [dict get $target utilization] low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 %s" [expr {100 * $utilization}] $area [expr {$level eq "top" ? "outside the partitions" : "of core"}]]

  # KEEP-OUTS
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [odb::new_Rect [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $halo]} {
        lappend intruders [$inst getName]
      }
    }
  }
  result keepouts [expr {![llength $intruders]}] "[llength $intruders] cells inside macro halos [lrange $intruders 0 4]"

  if {$level eq "top"} {
    set crowded {}
    foreach inst $cells {
      if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
      foreach channel $channels {
        if {[overlaps [$inst getBBox] $channel]} {
          lappend crowded [$inst getName]
        }
      }
    }
    result keepouts [expr {![llength $crowded]}] "[llength $crowded] cells in the plain channels [lrange $crowded 0 4]"
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend straps $sbox
        }
      }
    }
  }
  set shorted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach strap $straps {
          if {[$strap getTechLayer] eq [$box getTechLayer] && [overlaps $strap $box]} {
            lappend shorted [$bterm getName]
          }
        }
      }
    }
  }
  result keepouts [expr {![llength $shorted]}] "[llength $shorted] pins on supply straps [lrange $shorted 0 4]"

  # PINS
  set sides [dict create]
  set wrong_layer {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict lappend sides [pin_side $bterm] [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni [dict get $target pin_layers]} {
          lappend wrong_layer [$bterm getName]
        }
      }
    }
  }
  result pins [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off [dict get $target pin_layers] [lrange $wrong_layer 0 4]"

  if {$level eq "partition"} {
    dict for {side names} $sides {
      result pins [expr {$side eq "east"}] "[llength $names] pins on the $side edge"
    }
    set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set offset [um [expr {([$clock yMin] + [$clock yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]]
    result pins [expr {abs($offset) <= 1.0}] [format "clk %.2f um from mid-height" $offset]
  } else {
    set order {}
    set handle [open $::env(PIN_ORDER_FILE)]
    # The first line names the file's generator.
    foreach line [split [read $handle] "\n"] {
      if {$line ne "" && [string index $line 0] ne "#"} {
        lappend order $line
      }
    }
    close $handle
    set south {}
    foreach name [dict get $sides south] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      lappend south [list [$box xMin] $name]
    }
    set south [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
    set first_break [lsearch -exact [lmap a $south b $order {expr {$a eq $b}}] 0]
    result order [expr {$south eq $order}] [expr {$first_break < 0 ? "[llength $south] south pins in the committed order" : \
      "south pin [expr {$first_break + 1}] is [lindex $south $first_break], the order gives [lindex $order $first_break]"}]

    set north_expected {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(axi_|scan_|clk$|rst_n$|rst_axi_n$|test_mode$)} $name]} {
        lappend north_expected $name
      }
    }
    set north [expr {[dict exists $sides north] ? [dict get $sides north] : {}}]
    result pins [expr {[lsort $north] eq [lsort $north_expected]}] \
      "[llength $north] pins on the north edge, [llength $north_expected] AXI4-Lite, clock, reset, test and scan ports"
    foreach side {east west inside} {
      if {[dict exists $sides $side]} {
        result pins 0 "[llength [dict get $sides $side]] pins on the $side side [lrange [dict get $sides $side] 0 4]"
      }
    }
    set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    result pins [expr {[$clock xMin] > [$nw xMax] && [$clock xMax] < [$ne xMin]}] \
      [format "clk at x %.2f um, over the spine" [um [$clock xMin]]]
  }

  # SCAN
  # Spare flops are counted apart and must keep SI, SE and D on their
  # cluster's tie net, off every chain. A spare flop on the list of used
  # spares is a scan flop instead, with SI, SE and D off its tie nets and SE
  # on a net that drives SE of the other scan flops.
  set scan 0
  set spares 0
  set spares_untied {}
  set used_flops {}
  set used_tied {}
  set enable_nets {}
  set lockups 0
  set plain {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [dict exists $used [$inst getName]]} {
      incr scan
      lappend used_flops $inst
      foreach pin {SI SE D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [string match spare_*_tie_* [$net getName]]} {
          lappend used_tied "[$inst getName]/$pin"
        }
      }
    } elseif {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
      incr spares
      regexp {^(spare_.*)_sdfh_[0-9]+$} [$inst getName] -> cluster
      foreach pin {SI SE D} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_tie_low"} {
          lappend spares_untied "[$inst getName]/$pin"
        }
      }
    } elseif {[string match SDF* $master]} {
      incr scan
      lappend enable_nets [[$inst findITerm SE] getNet]
    } elseif {[info exists ::env(SCAN_LOCKUP_CELL)] && $master eq $::env(SCAN_LOCKUP_CELL)} {
      incr lockups
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]
  set unexpected {}
  set synchronizers_scanned 0
  foreach inst $cells {
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern [$inst getName]]} {
        set skipped 1
      }
    }
    if {$skipped && [string match SDF* [[$inst getMaster] getName]]} {
      incr synchronizers_scanned
    }
    if {!$skipped && [$inst getName] in $plain} {
      lappend unexpected [$inst getName]
    }
  }
  result scan [expr {![llength $spares_untied]}] \
    "$spares spare flops apart from the chains, [llength $spares_untied] scan or data pins off their tie net [lrange $spares_untied 0 4]"
  if {[llength $used_flops]} {
    set enable_nets [lsort -unique $enable_nets]
    set stray_enables [lmap inst $used_flops {
      if {[[$inst findITerm SE] getNet] in $enable_nets} continue
      $inst getName
    }]
    result scan [expr {![llength $used_tied] && ![llength $stray_enables]}] \
      "[llength $used_flops] used spare flops among the scan flops, [llength $used_tied] scan or data pins on a tie net [lrange $used_tied 0 4], [llength $stray_enables] with SE off the scan enable [lrange $stray_enables 0 4]"
  }
  result scan [expr {![llength $unexpected] && !$synchronizers_scanned}] \
    "$scan scan flops, $lockups lockup latches, [llength $plain] plain, [llength $unexpected] plain outside the synchronizers [lrange $unexpected 0 4], $synchronizers_scanned synchronizer flops scanned"

  set scan_ports [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
  if {$level eq "top"} {
    set partition_ports [llength [lsearch -all -glob [lmap m [[[dict get $partitions u_part_nw] getMaster] getMTerms] {$m getName}] {scan_in\[*}]]
    set chains $::env(SPINE_SCAN_CHAINS)
    result scan [expr {$chains == $scan_ports - 4 * $partition_ports}] \
      "$chains spine chains set, $scan_ports scan inputs less 4 x $partition_ports for the partitions"
  } else {
    set chains $scan_ports
  }
  # Stitched chains are traced back from each scan output of this level,
  # through buffers, inverters and lockup latches, to a scan input.
  set lengths {}
  set open 0
  set unlatched {}
  set chained [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set state open
    set next_tree ""
    set latched 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set driver [chain_driver $net]
      if {$driver eq "NULL"} break
      if {[string match *dbBTerm* $driver]} {
        set state [expr {[string match {scan_in\[*} [$driver getName]] ? "stitched" : "open"}]
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set state partition
        break
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr length
        dict set chained [$inst getName] 1
        set tree [clock_tree [[$inst findITerm CLK] getNet]]
        if {$length > 1 && $tree ne $next_tree && !$latched} {
          lappend unlatched "[$inst getName] ($tree to $next_tree)"
        }
        set next_tree $tree
        set latched 0
        set net [[$inst findITerm SI] getNet]
      } else {
        if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} {
          set latched 1
        }
        set inputs [lmap iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {set iterm} else continue
        }]
        set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
      }
    }
    switch $state {
      stitched { lappend lengths $length }
      open { incr open }
    }
  }
  if {![llength $lengths]} {
    set longest [expr {($scan + $chains - 1) / $chains}]
    set shortest [expr {$scan / $chains}]
    result scan [expr {$longest <= $chain_max && $shortest >= 0.9 * $longest}] \
      "chains not stitched, $chains chains of $shortest to $longest flops when split evenly, $chain_max at most"
  } else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    result scan [expr {!$open && [llength $lengths] == $chains && $total == $scan}] \
      "[llength $lengths] chains stitched of $chains, $open open, $total of $scan scan flops on them"
    result scan [expr {$longest <= $chain_max && $shortest >= 0.9 * $longest}] \
      "chains of $shortest to $longest flops, $chain_max at most, balanced within 10%"
    result scan [expr {![llength $unlatched]}] \
      "[llength $unlatched] hops between clock trees without a lockup latch [lrange $unlatched 0 2]"
    if {[llength $used_flops]} {
      set unchained [lmap inst $used_flops {
        if {[dict exists $chained [$inst getName]]} continue
        $inst getName
      }]
      result scan [expr {![llength $unchained]}] \
        "[expr {[llength $used_flops] - [llength $unchained]}] of [llength $used_flops] used spare flops on a chain, [llength $unchained] on none [lrange $unchained 0 4]"
    }
  }

  # ROUTING LAYERS
  set top_layer [dict get $limits top_layer]
  result layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [routing_level $top_layer]} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  result layers [expr {![llength $high]}] "[llength $high] signal pins above $top_layer"

  set supply_levels [lsort -integer -unique [lmap strap $straps {[$strap getTechLayer] getRoutingLevel}]]
  set supply_top [lindex $supply_levels end]
  result layers [expr {$supply_top == [routing_level [dict get $limits top_supply_layer]]}] \
    "supply straps reach M$supply_top, limit [dict get $limits top_supply_layer]"
  if {$level eq "top"} {
    foreach name [dict keys $expected] {
      set box [[dict get $partitions $name] getBBox]
      foreach net {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $net] getSWires] {
          foreach sbox [$swire getWires] {
            if {![$sbox isVia] || ![overlaps $sbox $box]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6"} {
              incr cuts
            }
          }
        }
        result layers [expr {$cuts > 0}] "$net M7 straps land on the M6 straps of $name with $cuts vias"
      }
    }
  }
} message]} {
  puts "FAIL  cannot run: $message"
  exit 1
}

puts "floorplan check of $design: $failures failed"
exit [expr {$failures > 0}]
