set reach_limit 20.0
set reach_kinds {inv buf nand2 nor2 aoi22 oai22 xor2 sdfh}
set cell_words {inv buf nand2 nor2 aoi22 oai22 xor2 sdfh tielo tiehi}
set cluster_contents {
  plain {inv 2 buf 2 nand2 2 nor2 2 aoi22 1 oai22 1 xor2 1 sdfh 1 tielo 1 tiehi 0}
  register {inv 2 buf 2 nand2 4 nor2 4 aoi22 2 oai22 2 xor2 1 sdfh 3 tielo 1 tiehi 1}
}
set faults [dict create]
source [file join [file dirname [info script]] spares_used.tcl]

proc fault {group detail} {
  global faults
  puts "FAIL  $group $detail"
  dict incr faults $group
}

proc result {group detail} {
  global faults
  set count [expr {[dict exists $faults $group] ? [dict get $faults $group] : 0}]
  puts "[expr {$count ? "FAIL" : "pass"}]  $group: $detail, $count wrong"
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The nearest of a list of {x y name} points, as {distance name}.
proc nearest {x y points} {
  set best -1
  set best_name ""
  foreach point $points {
    lassign $point point_x point_y name
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set best_name $name
    }
  }
  return [list $best $best_name]
}

# Follows a clock net back driver by driver, through buffers and inverters,
# to the port or instance named as its root. Returns "" there, else what
# stopped the trace.
proc clock_fault {net root} {
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return "open clock input"
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    set outputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $ports] + [llength $outputs] != 1} {
      return "net [plain_name $net] has [expr {[llength $ports] + [llength $outputs]}] drivers"
    }
    if {[llength $ports]} {
      if {[lindex $ports 0] eq $root} {
        return ""
      }
      return "reaches the port [lindex $ports 0], not $root"
    }
    set inst [[lindex $outputs 0] getInst]
    set master [[$inst getMaster] getName]
    if {[plain_name $inst] eq $root} {
      return ""
    }
    if {[string match ICG* $master]} {
      return "gated by [plain_name $inst] ($master)"
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "reaches [plain_name $inst] ($master) before $root"
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "no root within 100 stages"
}

if {[catch {
  foreach name {SPARES_ODB SPARES_LEVEL SPARES_ROOTS SPARES_LIST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  # A run that stops early must leave no list behind for the hand-off.
  set used_list [file rootname $::env(SPARES_LIST)]_used[file extension $::env(SPARES_LIST)]
  file delete $::env(SPARES_LIST) $used_list
  if {![file readable $::env(SPARES_ODB)]} {
    error "cannot read the database $::env(SPARES_ODB)"
  }
  read_db $::env(SPARES_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::env(SPARES_LEVEL)} {
    error "$::env(SPARES_ODB) does not hold $::env(SPARES_LEVEL)"
  }
  set used [read_spares_used [expr {[info exists ::env(SPARES_USED)] ? [string trim $::env(SPARES_USED)] : ""}]]
  if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
    source $::env(SPARES_CASE)
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # INSTANCES
  # A standard cell is every instance that is no spare, no macro or
  # partition, and has a signal pin, so taps, fillers and decaps do not
  # count. A clock root that is no port must be an instance.
  set unknown_roots {}
  foreach entry $::env(SPARES_ROOTS) {
    set root [lindex [split $entry :] end]
    if {[$block findBTerm $root] eq "NULL"} {
      lappend unknown_roots $root
    }
  }
  set cells {}
  set unplaced {}
  set spares {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [$inst getMaster]
    set unknown_roots [lsearch -all -inline -not -exact $unknown_roots $name]
    if {[string match spare_* $name]} {
      lappend spares $inst
      continue
    }
    if {[$master isBlock]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
          lappend unplaced $name
        }
        lappend cells [concat [centre $inst] [list $name]]
        break
      }
    }
  }
  if {[llength $unknown_roots]} {
    error "the clock root [lindex $unknown_roots 0] is neither a port nor an instance"
  }
  if {![llength $cells]} {
    error "no standard cells in [$block getName]"
  }
} message]} {
  puts "spare cells FAIL: cannot run: $message"
  exit 1
}

if {![llength $spares]} {
  puts "spare cells FAIL: no spare instance (spare_*) in [$block getName] of $::env(SPARES_ODB)"
  exit 1
}
foreach name [lrange $unplaced 0 4] {
  fault "standard cells" "$name: not placed"
}
result "standard cells" "[llength $cells] with a signal pin, [llength $unplaced] not placed"

# NAMES AND CONTENTS
# Used spares keep their names and count in their cluster's contents, but
# only free spares go into the reach figure and the free list.
set clusters [dict create]
set members [dict create]
set counts [dict create]
set points [dict create]
set rows {}
set used_rows {}
set area 0
foreach inst $spares {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {![regexp "^(spare_(plain|register)_.+)_([join $cell_words |])_\[0-9\]+\$" $name -> cluster kind word]} {
    fault names "$name: not spare_<kind>_<cluster>_<cell>_<index>"
    continue
  }
  if {![string match [string toupper $word]* $master]} {
    fault names "$name: $master is no $word"
  }
  dict set clusters $cluster $kind
  dict lappend members $cluster $inst
  dict incr counts $cluster/$word
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  lassign [centre $inst] x y
  set row [format "%s,%s,%s,%.3f,%.3f" $name $master $cluster [um $x] [um $y]]
  if {[dict exists $used $name]} {
    set role [lindex [dict get $used $name] 2]
    if {[regexp {[,"]} $role]} {
      set role "\"[string map {\" \"\"} $role]\""
    }
    lappend used_rows $row,$role
    continue
  }
  if {$word in $reach_kinds} {
    dict lappend points $word [concat [centre $inst] [list $name]]
  }
  lappend rows $row
}
result names "[llength $spares] spare instances"

set list_file [open $::env(SPARES_LIST) w]
puts $list_file "instance,master,cluster,x_um,y_um"
puts $list_file [join [lsort -dictionary $rows] "\n"]
close $list_file

# USED SPARES
# Every listed cell must be a spare of this level, of the listed master and
# cluster, and taken into use (checked with its pins below).
set listed [expr {[info exists ::env(SPARES_USED)] && [string trim $::env(SPARES_USED)] ne ""}]
if {$listed} {
  set list_file [open $used_list w]
  puts $list_file "instance,master,cluster,x_um,y_um,role"
  if {[llength $used_rows]} {
    puts $list_file [join [lsort -dictionary $used_rows] "\n"]
  }
  close $list_file
}
dict for {name entry} $used {
  lassign $entry master cluster role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault used "$name: listed as used, but no such instance"
  } elseif {![string match spare_* $name]} {
    fault used "$name: listed as used, but not a spare"
  } elseif {[[$inst getMaster] getName] ne $master} {
    fault used "$name: listed as $master, but is [[$inst getMaster] getName]"
  } elseif {![string match ${cluster}_* $name]} {
    fault used "$name: listed in $cluster, but is not of that cluster"
  }
}

set register_count 0
dict for {cluster kind} $clusters {
  if {$kind eq "register"} {
    incr register_count
  }
  set wrong {}
  dict for {word expected} [dict get $cluster_contents $kind] {
    set found [expr {[dict exists $counts $cluster/$word] ? [dict get $counts $cluster/$word] : 0}]
    if {$found != $expected} {
      lappend wrong "$found $word of $expected"
    }
  }
  if {[llength $wrong]} {
    fault contents "$cluster: holds [join $wrong {, }]"
  }
}
result contents "[dict size $clusters] clusters, $register_count of them register clusters"

# TIE NETS
# Each tie net carries pins of its own cluster only, and exactly one
# driver, the cluster's tie cell. A tie cell that a change has used may
# drive pins outside its cluster.
set tie_net_count 0
dict for {cluster kind} $clusters {
  set tie_nets [list ${cluster}_tie_low TIELO]
  if {$kind eq "register"} {
    lappend tie_nets ${cluster}_tie_high TIEHI
  }
  foreach {net_name tie_master} $tie_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fault ties "$net_name: no such net"
      continue
    }
    incr tie_net_count
    set drivers 0
    set driver_used 0
    set strangers {}
    foreach iterm [$net getITerms] {
      set inst_name [plain_name [$iterm getInst]]
      if {![regexp "^${cluster}_([join $cell_words |])_\[0-9\]+\$" $inst_name]} {
        lappend strangers $inst_name/[[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal] && [string match $tie_master* [[[$iterm getInst] getMaster] getName]]} {
        incr drivers
        set driver_used [dict exists $used $inst_name]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend strangers "port [$bterm getName]"
    }
    if {[llength $strangers] && !$driver_used} {
      fault ties "$net_name: reaches [join $strangers {, }] outside the cluster"
    }
    if {$drivers != 1} {
      fault ties "$net_name: $drivers drivers of $tie_master, expects 1"
    }
  }
}

# SPARE PINS
# Each flop's clock root is that of the first entry of SPARES_ROOTS
# (cluster pattern:root) whose pattern matches its cluster. A used spare
# keeps its clock and placement tests. It is in use where an input other
# than the clock is off its cluster's tie nets, or, for a tie cell, where
# its net reaches a pin of no free spare.
set tied_count 0
set flop_count 0
set free_count 0
set free_flop_count 0
set kept_count 0
set used_count 0
dict for {cluster kind} $clusters {
  set tie_names [list ${cluster}_tie_low ${cluster}_tie_high]
  set root ""
  foreach entry $::env(SPARES_ROOTS) {
    if {[string match [lindex [split $entry :] 0] $cluster]} {
      set root [lindex [split $entry :] end]
      break
    }
  }
  foreach inst [dict get $members $cluster] {
    set name [plain_name $inst]
    set flop [string match SDF* [[$inst getMaster] getName]]
    set in_use [dict exists $used $name]
    set idle 1
    if {!$in_use} {
      incr free_count
      incr free_flop_count $flop
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [plain_name $net]}]
      if {$in_use && !($flop && $pin eq "CLK")} {
        set tie_cell [string match TIE* [[$inst getMaster] getName]]
        if {[$mterm getIoType] ne "INPUT" && !$tie_cell} continue
        if {$net_name ni $tie_names} {
          set idle 0
        } elseif {$tie_cell} {
          foreach other [$net getITerms] {
            set other_name [plain_name [$other getInst]]
            if {$other_name ne $name && (![string match ${cluster}_* $other_name] || [dict exists $used $other_name])} {
              set idle 0
            }
          }
          if {[llength [$net getBTerms]]} {
            set idle 0
          }
        }
        continue
      }
      if {$flop && $pin eq "CLK"} {
        incr flop_count
        if {$root eq ""} {
          fault clock "$name/CLK: no entry of SPARES_ROOTS matches $cluster"
          continue
        }
        set trace [clock_fault $net $root]
        if {$trace ne ""} {
          fault clock "$name/CLK: on $net_name, $trace"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        incr tied_count
        if {$net_name ni $tie_names} {
          fault ties "$name/$pin: on $net_name, not a tie net of $cluster"
        }
      } elseif {[string match TIE* [[$inst getMaster] getName]]} {
        if {$net_name ni $tie_names} {
          fault ties "$name/$pin: drives $net_name, not a tie net of $cluster"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fault outputs "$name/$pin: drives $net_name, which has other pins"
      }
    }

    if {$in_use} {
      incr used_count
      if {$idle} {
        fault used "$name: listed as used, but every pin is still on its tie net"
      }
    } elseif {!$flop} {
      incr kept_count
      if {![$inst isDoNotTouch]} {
        fault dont_touch "$name: not set"
      }
    }

    # FIRM is the database's name for FIXED.
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {$status ni {PLACED FIRM LOCKED}} {
      fault place "$name: status $status"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault place [format "%s: at (%.3f, %.3f) um, outside the core area" $name [um [$box xMin]] [um [$box yMin]]]
    }
  }
}
if {!$flop_count} {
  fault clock "no spare flop"
}
result ties "$tie_net_count tie nets, $tied_count inputs"
result outputs "[expr {$free_count - $free_flop_count}] gates and ties, $free_flop_count flops"
result dont_touch "$kept_count gates and ties"
result clock "$flop_count flop clock pins traced"
result place "[llength $spares] spares in the core area"
if {$listed} {
  result used "[dict size $used] listed in $::env(SPARES_USED), $used_count of them spares of [$block getName] in use"
}

# REACH
# Manhattan distance from the centre of each standard cell to the centre of
# the nearest spare of each kind. A kind that misses lists its five
# farthest cells.
set limit [expr {$reach_limit * $dbu}]
set summary {}
foreach word $reach_kinds {
  if {![dict exists $points $word]} {
    fault reach "$word: no spare"
    lappend summary "$word none"
    continue
  }
  set kind_points [dict get $points $word]
  set over {}
  set worst {-1}
  foreach cell $cells {
    lassign $cell x y cell_name
    lassign [nearest $x $y $kind_points] distance spare
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $cell_name $x $y $spare]
    }
    if {$distance > $limit} {
      lappend over [list $distance $cell_name $x $y $spare]
    }
  }
  lassign $worst distance cell_name x y spare
  set line [format "%s: %d cells over %.1f um, worst %.3f um at %s (%.3f, %.3f) to %s" \
    $word [llength $over] $reach_limit [um $distance] $cell_name [um $x] [um $y] $spare]
  if {[llength $over]} {
    fault reach $line
    foreach cell [lrange [lsort -integer -decreasing -index 0 $over] 1 4] {
      lassign $cell distance cell_name x y spare
      puts [format "      %.3f um at %s (%.3f, %.3f) to %s" [um $distance] $cell_name [um $x] [um $y] $spare]
    }
  } else {
    puts "pass  reach $line"
  }
  lappend summary [format "%s %.1f" $word [um [lindex $worst 0]]]
}

set failures [tcl::mathop::+ 0 {*}[dict values $faults]]
set lists $::env(SPARES_LIST)
if {$listed} {
  set lists "$::env(SPARES_LIST), [dict size $used] used in $used_list"
}
puts [format "spare cells %s: %s, %d clusters (%d register), %d cells, %.2f um2, worst reach in um %s, %d faults, list %s" \
  [expr {$failures ? "FAIL" : "pass"}] [$block getName] [dict size $clusters] $register_count [llength $spares] \
  [expr {double($area) / $dbu / $dbu}] [join $summary {, }] $failures $lists]
exit [expr {$failures > 0}]
