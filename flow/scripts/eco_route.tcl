# SETTINGS
proc env_value {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set script_file [file normalize [info script]]
set stage [env_value ECO_ROUTE_STAGE route]
set input_odb [file normalize $::env(ECO_ROUTE_IN)]
set net_list [file normalize $::env(ECO_ROUTE_NETS)]
set output_odb [file normalize $::env(ECO_ROUTE_OUT)]
set log_file [file normalize [env_value ECO_ROUTE_LOG [file rootname $output_odb].log]]
set work_dir [file normalize [env_value ECO_ROUTE_WORK [file rootname $output_odb]_work]]
set bottom_layer [env_value ECO_ROUTE_BOTTOM_LAYER M2]
set top_layer [env_value ECO_ROUTE_TOP_LAYER M3]
set threads [env_value ECO_ROUTE_THREADS 4]
set drt_iterations [env_value ECO_ROUTE_DRT_ITERATIONS 20]
set pull_round 3
set repair_rounds [env_value ECO_ROUTE_ROUNDS 4]
set check_rounds [env_value ECO_ROUTE_CHECK_ROUNDS 6]
set_thread_count $threads

proc log_line {text} {
  puts $text
  set channel [open $::log_file a]
  puts $channel $text
  close $channel
}

proc fail {text} {
  log_line "FAILED: $text"
  exit 1
}

# Shapes as plain lists: {segment LAYER x1 y1 x2 y2} or {via NAME x y}.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list box [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

proc net_signature {net} {
  set wire [$net getWire]
  set shapes {}
  if { $wire ne "NULL" } {
    set shapes [wire_shapes $wire]
  }
  return [list [$net isSpecial] [lsort $shapes] [lsort [special_shapes $net]]]
}

# CHANGED NETS
set changed_nets {}
set channel [open $net_list r]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if { $name ne "" && ![string match "#*" $name] } {
    lappend changed_nets $name
  }
}
close $channel
set changed_nets [lsort -unique $changed_nets]
if { [llength $changed_nets] == 0 } {
  fail "no net listed in $net_list"
}
foreach name $changed_nets {
  set changed($name) 1
}

file mkdir $work_dir
set patched_def $work_dir/patched.def
set splice_def $work_dir/changed_nets.def
set check_round [env_value ECO_ROUTE_CHECK_ROUND 0]
set routed_def $work_dir/routed_$check_round.def

# HELD NETS ROUTED AGAIN
# Nets taken from the held set in earlier rounds are routed and spliced as
# changed nets. The scratch session of a round reads the list of the round
# before and writes its own, and the splice reads the round's own list.
set listed_nets $changed_nets
set pulled_nets {}
set pulled_list [expr {$stage eq "splice" ? $check_round : $check_round - 1}]
if { $stage ne "route" && [file exists $work_dir/pulled_$pulled_list.txt] } {
  set channel [open $work_dir/pulled_$pulled_list.txt r]
  set pulled_nets [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $pulled_nets {
    set changed($name) 1
  }
  set changed_nets [lsort -unique [concat $changed_nets $pulled_nets]]
}

if { $stage eq "route" } {
  # PATCHED DESIGN TO DEF
  # The router works on a scratch copy read from DEF, because the detailed
  # router has crashed on held nets in a session read from .odb.
  file delete $output_odb
  set settings "layers $bottom_layer to $top_layer, $threads threads, detailed route to $drt_iterations iterations, $repair_rounds repair rounds"
  set patched_db [odb::dbDatabase_create]
  odb::read_db $patched_db $input_odb
  set patched_block [[$patched_db getChip] getBlock]
  foreach name $changed_nets {
    if { [$patched_block findNet $name] eq "NULL" } {
      fail "changed net $name is not in $input_odb"
    }
  }
  odb::write_def $patched_block $patched_def.new
  odb::dbDatabase_destroy $patched_db

  # RESUME
  # The router repeats exactly at a fixed thread count, so a route stopped
  # between rounds goes on from the last round whose check left markers,
  # when the patched design, the changed nets and the settings are the same
  # as that route's. Anything else starts again from round 0.
  set first_round 0
  set same_input [expr {[file exists $patched_def] && [file exists $log_file]}]
  if { $same_input && ![catch {exec cmp -s $patched_def $patched_def.new}] } {
    set channel [open $log_file r]
    set old_log [split [read $channel] "\n"]
    close $channel
    set old_nets {}
    foreach line $old_log {
      if { [regexp {^  (\S+) \(\d+ pins\)$} $line -> name] } {
        lappend old_nets $name
      }
    }
    if { [string match "$settings, *" [lindex $old_log 1]] && [lsort $old_nets] eq $listed_nets } {
      while { [file exists $work_dir/markers_$first_round.txt] && [file exists $work_dir/routed_$first_round.def] } {
        incr first_round
      }
    }
  }
  file rename -force $patched_def.new $patched_def
  if { $first_round == 0 } {
    file delete $log_file
    foreach old [glob -nocomplain $work_dir/markers_*.txt $work_dir/routed_*.def $work_dir/pulled_*.txt] {
      file delete $old
    }
    log_line "eco_route: $input_odb -> $output_odb"
    log_line "$settings, $check_rounds check rounds"
  } else {
    log_line "resumed at round $first_round with the same patched design, changed nets and settings"
  }

  # ROUTE, SPLICE AND CHECK ROUNDS
  # Each round routes in a scratch session and splices and checks in a
  # second one. The detailed router reads obstructions only once a session,
  # so a round that adds keep-outs needs a session of its own.
  set openroad [env_value OPENROAD_EXE openroad]
  set start_time [clock seconds]
  for { set check_round $first_round } { 1 } { incr check_round } {
    set ::env(ECO_ROUTE_CHECK_ROUND) $check_round
    set ::env(ECO_ROUTE_STAGE) scratch
    if { [catch {exec $openroad -exit -no_init -no_splash -threads $threads $script_file \
        >@ stdout 2>@ stderr}] } {
      exit 1
    }
    set ::env(ECO_ROUTE_STAGE) splice
    set status [catch {exec $openroad -exit -no_init -no_splash -threads $threads $script_file \
      >@ stdout 2>@ stderr} result options]
    log_line "round $check_round done after [expr {[clock seconds] - $start_time}] s"
    if { $status == 0 } {
      exit 0
    }
    set error_code [dict get $options -errorcode]
    if { [lindex $error_code 0] ne "CHILDSTATUS" || [lindex $error_code 2] != 3 } {
      exit 1
    }
    if { $check_round >= $check_rounds } {
      fail "violations on changed nets left after $check_rounds check rounds (see $work_dir)"
    }
  }
}

if { $stage eq "scratch" } {
  # SCRATCH SESSION
  # The first round starts from the patched design. Later rounds start from
  # the round before, whose held nets are already special.
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_value ADDITIONAL_LEFS {}] {
    read_lef $lef
  }
  if { $check_round == 0 } {
    read_def $patched_def
  } else {
    read_def $work_dir/routed_[expr {$check_round - 1}].def
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  if { $check_round == 0 } {
    log_line "changed nets ([llength $changed_nets]):"
    foreach name $changed_nets {
      set net [$block findNet $name]
      set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      log_line "  $name ($terms pins)"
      if { [$net getWire] ne "NULL" } {
        log_line "  $name still had wiring, which is removed"
        odb::dbWire_destroy [$net getWire]
      }
    }

    # HOLD EVERY OTHER NET
    # Each unchanged net becomes special, its wiring copied into special
    # wires, so that the detailed router sees fixed shapes and moves nothing.
    set held_count 0
    set held_shapes 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [info exists changed([$net getName])] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
          if { [lindex $shape 0] eq "via" } {
            lassign $shape kind name x y
            set via [$tech findVia $name]
            if { $via eq "NULL" } {
              set via [$block findVia $name]
            }
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
          }
          incr held_shapes
        }
        odb::dbWire_destroy $wire
      }
      $net setSpecial
      incr held_count
    }
    log_line "held nets: $held_count with $held_shapes shapes"
  } else {
    # KEEP-OUTS AT THE VIOLATIONS
    # The detailed router applies neither corner spacing nor the end-of-line
    # rules to a special wire's corners and ends, so each violation that the
    # check after the splice found becomes an obstruction on its layer, at
    # least one wire width across and grown by the layer's spacing. Grown by
    # a pitch, obstructions covered pin access points and left shorts in the
    # scratch session. The changed nets that a marker names are routed again,
    # and the others keep their wiring.
    #
    # From round $pull_round on, a held signal or clock net that a marker
    # names is routed again too, when its wiring lies on the layers that the
    # change routes on, so that the router sees both nets of the violation
    # with every rule. A marker between such nets alone gets no obstruction.
    # The first rounds move changed nets alone, which cleared most markers in
    # E5, but a spare's output pin under a clock leaf wire gave the same
    # short in every round after.
    set route_layers {}
    set routing_level_high [[$tech findLayer $top_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
      if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $routing_level_high } {
        lappend route_layers [$layer getName]
        set upper [$layer getUpperLayer]
        if { $upper ne "NULL" && [$layer getRoutingLevel] < $routing_level_high } {
          lappend route_layers [$upper getName]
        }
      }
    }
    set new_pulled {}
    set channel [open $work_dir/markers_[expr {$check_round - 1}].txt r]
    set markers [split [string trim [read $channel]] "\n"]
    close $channel
    if { $check_round >= $pull_round } {
      foreach line $markers {
        foreach name [lindex $line 6] {
          if { [info exists changed($name)] || [lsearch -exact $new_pulled $name] >= 0 } {
            continue
          }
          set net [$block findNet $name]
          if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getSWires]] == 0 } {
            continue
          }
          set layers {}
          foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
              if { [$box isVia] } {
                set via [$box getTechVia]
                if { $via eq "NULL" } {
                  set via [$box getBlockVia]
                }
                foreach via_box [$via getBoxes] {
                  lappend layers [[$via_box getTechLayer] getName]
                }
              } else {
                lappend layers [[$box getTechLayer] getName]
              }
            }
          }
          set outside 0
          foreach layer_name [lsort -unique $layers] {
            if { [lsearch -exact $route_layers $layer_name] < 0 } {
              set outside 1
            }
          }
          if { !$outside } {
            lappend new_pulled $name
          }
        }
      }
    }
    foreach name $new_pulled {
      set net [$block findNet $name]
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      set changed($name) 1
    }
    set pulled_nets [lsort [concat $pulled_nets $new_pulled]]
    set changed_nets [lsort -unique [concat $changed_nets $new_pulled]]
    if { [llength $pulled_nets] } {
      set channel [open $work_dir/pulled_$check_round.txt w]
      puts $channel [join $pulled_nets "\n"]
      close $channel
    }
    if { [llength $new_pulled] } {
      log_line "round $check_round: [llength $new_pulled] held nets routed again, [llength $pulled_nets] in all: $new_pulled"
    }

    set reroute {}
    set obstruction_count 0
    foreach line $markers {
      lassign $line rule layer_name x1 y1 x2 y2 nets
      set held 0
      set pulled 0
      foreach name $nets {
        if { ![info exists changed($name)] } {
          set held 1
        } elseif { [lsearch -exact $listed_nets $name] < 0 } {
          set pulled 1
        }
      }
      foreach name $nets {
        if { [info exists changed($name)] } {
          lappend reroute $name
        }
      }
      if { $pulled && !$held } {
        continue
      }
      set layer [$tech findLayer $layer_name]
      set width [$layer getWidth]
      set spacing [$layer getSpacing]
      set grow_x [expr {max($width - ($x2 - $x1), 0) / 2 + $spacing}]
      set grow_y [expr {max($width - ($y2 - $y1), 0) / 2 + $spacing}]
      odb::dbObstruction_create $block $layer [expr {$x1 - $grow_x}] [expr {$y1 - $grow_y}] \
        [expr {$x2 + $grow_x}] [expr {$y2 + $grow_y}]
      incr obstruction_count
    }
    set reroute [lsort -unique $reroute]
    log_line "round $check_round: $obstruction_count new obstructions, [llength [$block getObstructions]] in all, rerouting [llength $reroute] nets: $reroute"
    foreach name $reroute {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }

  # GLOBAL ROUTE
  # Congestion is allowed, because the held wiring takes most of the
  # capacity and the guides only steer the detailed router.
  set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
  global_route -allow_congestion -congestion_report_file $work_dir/congestion_$check_round.rpt

  # DETAILED ROUTE, ANTENNAS AND DRC
  set route_args [list -droute_end_iter $drt_iterations -verbose 1]
  suppress_message ANT 14
  set round 0
  while { 1 } {
    detailed_route -output_drc $work_dir/drc_$check_round.$round.rpt {*}$route_args
    set drc_count [drt::detailed_route_num_drvs]
    check_antennas -report_file $work_dir/antenna_$check_round.$round.rpt
    set antenna_count [ant::antenna_violation_count]
    log_line "route $check_round.$round: $drc_count DRC violations, $antenna_count antenna violations"
    if { $drc_count == 0 && $antenna_count == 0 } {
      break
    }

    # A repair pass that removes no violation meets the obstructions and
    # special wires that it cannot move (run E4 lost an hour a round to
    # such passes), so the rest goes straight to the check.
    if { $round > 0 && $antenna_count == 0 && $drc_count >= $last_count } {
      log_line "route $check_round.$round: $drc_count DRC violations after a pass that removed none, left to the check with every net regular"
      break
    }
    set last_count $drc_count
    incr round
    if { $round > $repair_rounds } {
      if { $antenna_count > 0 } {
        fail "antenna violations left after $repair_rounds repair rounds (see $work_dir)"
      }
      # The router counts held nets as special wires here. What it leaves
      # goes to the check of the spliced design with every net regular,
      # which decides, and a real violation comes back as an obstruction.
      log_line "route $check_round.$round: $drc_count DRC violations left to the check with every net regular"
      break
    }
    if { $antenna_count > 0 } {
      repair_antennas -jumper_only
    }

    # A changed net that kept its wiring from the round before can meet a
    # held net in a violation that the router does not mend, because it
    # leaves that wiring alone. Such a net loses its wiring and is routed
    # again with the rest.
    set kept {}
    set channel [open $work_dir/drc_$check_round.[expr {$round - 1}].rpt r]
    while { [gets $channel line] >= 0 } {
      if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } continue
      foreach source [regexp -all -inline {\S+} $sources] {
        if { ![string match net:* $source] } continue
        set name [string range $source 4 end]
        if { [info exists changed($name)] && [[$block findNet $name] getWire] ne "NULL" } {
          lappend kept $name
        }
      }
    }
    close $channel
    set kept [lsort -unique $kept]
    if { [llength $kept] } {
      log_line "route $check_round.$round: routing again [llength $kept] changed nets that kept their wiring: $kept"
      foreach name $kept {
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
      global_route -allow_congestion -congestion_report_file $work_dir/congestion_$check_round.$round.rpt
    }
  }

  foreach name $changed_nets {
    set net [$block findNet $name]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if { $terms > 1 && [$net getWire] eq "NULL" } {
      fail "changed net $name is not routed"
    }
  }

  # CHANGED NETS TO DEF
  # The changed nets' entries are cut from the routed DEF, one entry a line,
  # together with their shapes for the check after the splice.
  write_def $routed_def
  foreach name $changed_nets {
    set wanted([string map {\\ {}} $name]) 1
  }
  set header {}
  set net_entries {}
  set in_nets 0
  set keep 0
  set channel [open $routed_def r]
  while { [gets $channel line] >= 0 } {
    set trimmed [string trim $line]
    if { !$in_nets } {
      if { [regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $trimmed] } {
        lappend header $line
      } elseif { [regexp {^NETS } $trimmed] } {
        set in_nets 1
      }
      continue
    }
    if { $trimmed eq "END NETS" } {
      break
    }
    if { [regexp {^- (\S+)} $trimmed -> def_name] } {
      set keep [info exists wanted([string map {\\ {}} $def_name])]
      if { $keep } {
        lappend net_entries {}
      }
    }
    if { $keep } {
      lset net_entries end "[lindex $net_entries end] $trimmed"
      if { [regexp {;$} $trimmed] } {
        set keep 0
      }
    }
  }
  close $channel
  if { [llength $net_entries] != [llength $changed_nets] } {
    fail "found [llength $net_entries] of [llength $changed_nets] changed nets in $routed_def"
  }
  set channel [open $splice_def w]
  puts $channel [join $header "\n"]
  puts $channel "NETS [llength $net_entries] ;"
  foreach entry $net_entries {
    puts $channel [string trim $entry]
  }
  puts $channel "END NETS"
  puts $channel "END DESIGN"
  close $channel
  set channel [open $work_dir/changed_shapes.txt w]
  foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    puts $channel [list $name [expr {$wire eq "NULL" ? {} : [lsort [wire_shapes $wire]]}]]
  }
  close $channel
  exit 0
}

# SPLICE INTO THE PATCHED DATABASE
read_db $input_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name $changed_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# read_def -incremental leaves routing out, so each changed net's wiring is
# encoded from its DEF entry here, path by path as the DEF reader would.
set encoder [odb::dbWireEncoder]
set channel [open $splice_def r]
while { [gets $channel line] >= 0 } {
  set tokens [regexp -all -inline {\S+} $line]
  if { [lindex $tokens 0] eq "UNITS" && [lindex $tokens 3] != [$block getDefUnits] } {
    fail "DEF units [lindex $tokens 3] differ from the database's [$block getDefUnits]"
  }
  if { [lindex $tokens 0] ne "-" } {
    continue
  }
  set def_name [string map {\\ {}} [lindex $tokens 1]]
  set net NULL
  foreach name $changed_nets {
    if { [string map {\\ {}} $name] eq $def_name } {
      set net [$block findNet $name]
    }
  }
  if { $net eq "NULL" } {
    fail "DEF net $def_name is not a changed net"
  }
  set index [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER)$}]
  if { $index < 0 } {
    continue
  }
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set wire_type [lindex $tokens $index]
  set expect_layer 1
  set last_x 0
  set last_y 0
  for { incr index } { $index < [llength $tokens] } { incr index } {
    set token [lindex $tokens $index]
    if { $expect_layer } {
      set layer [$tech findLayer $token]
      if { $layer eq "NULL" } {
        fail "unknown layer $token in the routing of $def_name"
      }
      if { $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" } {
        $encoder newPath $layer $wire_type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $wire_type
      }
      set expect_layer 0
      continue
    }
    switch -- $token {
      ";" {
        break
      }
      "NEW" {
        set expect_layer 1
      }
      "+" {
        incr index
        if { [lsearch -exact {ROUTED FIXED COVER} [lindex $tokens $index]] < 0 } {
          break
        }
        set wire_type [lindex $tokens $index]
        set expect_layer 1
      }
      "(" {
        set close [lsearch -start $index -exact $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        set index $close
        if { [lindex $values 0] ne "*" } {
          set last_x [lindex $values 0]
        }
        if { [lindex $values 1] ne "*" } {
          set last_y [lindex $values 1]
        }
        if { [llength $values] == 3 } {
          $encoder addPoint $last_x $last_y [lindex $values 2]
        } else {
          $encoder addPoint $last_x $last_y
        }
      }
      "RECT" {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 6
      }
      "MASK" - "TAPER" - "TAPERRULE" - "STYLE" - "VIRTUAL" {
        fail "unsupported $token in the routing of $def_name"
      }
      default {
        set via [$tech findVia $token]
        if { $via ne "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if { $via eq "NULL" } {
            fail "via $token of $def_name is not in the patched database"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}
close $channel

# CHANGED NET CHECK
# Every pin of a changed net must reach one connected body of its new wiring.
proc rectangles_touch {first second} {
  lassign $first layer1 ax1 ay1 ax2 ay2
  lassign $second layer2 bx1 by1 bx2 by2
  expr {$layer1 eq $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc find_root {parents index} {
  upvar $parents parent
  while { $parent($index) != $index } {
    set index $parent($index)
  }
  return $index
}

proc open_pins {net} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set nodes {}
  set pins {}
  foreach iterm [$net getITerms] {
    set rectangles {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend rectangles [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [llength $nodes]
    lappend nodes [list [$iterm getName] $rectangles]
  }
  foreach bterm [$net getBTerms] {
    set rectangles {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rectangles [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [llength $nodes]
    lappend nodes [list "PIN [$bterm getName]" $rectangles]
  }
  if { [llength $pins] < 2 } {
    return {}
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return [lmap pin $pins {lindex $nodes $pin 0}]
  }
  foreach shape [wire_shapes $wire] {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if { $via eq "NULL" } {
        set via [$block findVia $name]
      }
      set rectangles {}
      foreach box [$via getBoxes] {
        lappend rectangles [list [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend nodes [list $name $rectangles]
    } else {
      lappend nodes [list segment [list [lrange $shape 1 end]]]
    }
  }
  set count [llength $nodes]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    for { set j [expr {$i + 1}] } { $j < $count } { incr j } {
      set touch 0
      foreach first [lindex $nodes $i 1] {
        foreach second [lindex $nodes $j 1] {
          if { [rectangles_touch $first $second] } {
            set touch 1
            break
          }
        }
        if { $touch } {
          break
        }
      }
      if { $touch } {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set root [find_root parent [lindex $pins 0]]
  set open {}
  foreach pin $pins {
    if { [find_root parent $pin] != $root } {
      lappend open [lindex $nodes $pin 0]
    }
  }
  return $open
}

set channel [open $work_dir/changed_shapes.txt r]
while { [gets $channel line] >= 0 } {
  set routed_shapes([lindex $line 0]) [lindex $line 1]
}
close $channel

set metal_layers {}
set via_layers {}
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [lsort [wire_shapes $wire]]}]
  if { $shapes ne $routed_shapes($name) } {
    fail "wiring of changed net $name differs from the scratch session's"
  }
  set open [open_pins $net]
  if { [llength $open] > 0 } {
    fail "changed net $name is open at: $open"
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    log_line "$name: no wiring (fewer than two pins)"
    continue
  }
  array unset length
  array unset cuts
  foreach shape [wire_shapes $wire] {
    if { [lindex $shape 0] eq "via" } {
      set via [$tech findVia [lindex $shape 1]]
      if { $via eq "NULL" } {
        set via [$block findVia [lindex $shape 1]]
      }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [[$box getTechLayer] getType] eq "CUT" } {
          incr cuts($layer)
          lappend via_layers $layer
        } else {
          lappend metal_layers $layer
        }
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set long [expr {max($x2 - $x1, $y2 - $y1)}]
      if { ![info exists length($layer)] } {
        set length($layer) 0
      }
      set length($layer) [expr {$length($layer) + $long - $width}]
      lappend metal_layers $layer
    }
  }
  set parts {}
  foreach layer [lsort [array names length]] {
    lappend parts [format "%s %.2f um" $layer [expr {$length($layer) / double([$block getDbUnitsPerMicron])}]]
  }
  foreach layer [lsort [array names cuts]] {
    lappend parts "$layer $cuts($layer) cuts"
  }
  log_line "$name: [join $parts {, }]"
}
set metal_layers [lsort -unique $metal_layers]
set via_layers [lsort -unique $via_layers]
log_line "metal layers touched: $metal_layers"
log_line "via layers touched: $via_layers"

# HELD NET CHECK
# Every other net, power included, must match the input exactly: the same
# wiring shapes, the same special wires and the same special flag.
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $input_odb
set input_block [[$input_db getChip] getBlock]
set held_count 0
set differ {}
foreach input_net [$input_block getNets] {
  set name [$input_net getName]
  if { [info exists changed($name)] } {
    continue
  }
  incr held_count
  set net [$block findNet $name]
  if { $net eq "NULL" || [net_signature $net] ne [net_signature $input_net] } {
    lappend differ $name
  }
}
if { [llength [$block getNets]] != [llength [$input_block getNets]] } {
  fail "net count changed from [llength [$input_block getNets]] to [llength [$block getNets]]"
}
log_line "held nets compared with the input: $held_count, differing: [llength $differ]"
if { [llength $differ] > 0 } {
  fail "held nets differ from the input: [lrange $differ 0 19]"
}

# DRC WITH EVERY NET REGULAR
# The spliced design is written first and checked after, so that nothing the
# checker leaves in the database reaches the output. The check covers the
# changed nets' wiring grown by 2 um. Markers between held nets alone are the
# base's and only counted.
set spliced_odb $work_dir/spliced.odb
write_db $spliced_odb

set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box {}
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind via_name x1 y1
      set x2 $x1
      set y2 $y1
    } else {
      lassign $shape kind layer x1 y1 x2 y2
    }
    if { $box eq {} } {
      set box [list $x1 $y1 $x2 $y2]
    }
    lassign $box left bottom right top
    set box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
      [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
  }
}
lassign $box left bottom right top
set die [$block getDieArea]
set box [list [expr {max($left - $margin, [$die xMin])}] [expr {max($bottom - $margin, [$die yMin])}] \
  [expr {min($right + $margin, [$die xMax])}] [expr {min($top + $margin, [$die yMax])}]]

# The checker works on the global router's cells. A database without them
# gets a grid of 15 M2 pitches.
if { [$block getGCellGrid] eq "NULL" } {
  set grid [odb::dbGCellGrid_create $block]
  set step [expr {15 * [[$tech findLayer M2] getPitch]}]
  set die_width [expr {[$die xMax] - [$die xMin]}]
  set die_height [expr {[$die yMax] - [$die yMin]}]
  $grid addGridPatternX [$die xMin] [expr {($die_width + $step - 1) / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {($die_height + $step - 1) / $step}] $step
}
set check_report $work_dir/check_$check_round.rpt
drt::check_drc -box $box -output_file $check_report -marker_name ECO_ROUTE_CHECK

foreach name $changed_nets {
  set changed_name([string map {\\ {}} $name]) $name
}
set changed_markers {}
set held_markers {}
set channel [open $check_report r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^violation type: (.*)$} $line -> rule] } {
    set nets {}
    set sources {}
  } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source [regexp -all -inline {\S+} $sources] {
      set separator [string first : $source]
      set kind [string range $source 0 [expr {$separator - 1}]]
      set object_name [string range $source [expr {$separator + 1}] end]
      # The report escapes bus brackets that a port net's name lacks.
      set net NULL
      foreach lookup_name [list $object_name [string map {\\ {}} $object_name]] {
        switch -- $kind {
          net { set object [$block findNet $lookup_name] }
          iterm { set object [$block findITerm $lookup_name] }
          bterm { set object [$block findBTerm $lookup_name] }
          default { set object NULL }
        }
        if { $object ne "NULL" } {
          set net [expr {$kind eq "net" ? $object : [$object getNet]}]
          break
        }
      }
      if { $net ne "NULL" } {
        lappend nets [$net getName]
      } else {
        lappend nets $source
      }
    }
  } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer] } {
    set corners [lmap value [list $x1 $y1 $x2 $y2] {
      expr {round($value * [$block getDbUnitsPerMicron])}
    }]
    set on_changed 0
    set marker_nets {}
    foreach name $nets {
      set plain_name [string map {\\ {}} $name]
      if { [info exists changed_name($plain_name)] } {
        set name $changed_name($plain_name)
        set on_changed 1
      }
      lappend marker_nets $name
    }
    set marker [list $rule $layer {*}$corners [lsort -unique $marker_nets]]
    if { $on_changed } {
      lappend changed_markers $marker
    } else {
      lappend held_markers $marker
    }
  }
}
close $channel

proc count_by_rule {markers} {
  array set count {}
  foreach marker $markers {
    incr count([lindex $marker 0]/[lindex $marker 1])
  }
  return [lmap key [lsort [array names count]] {format "%s %d" $key $count($key)}]
}

log_line [format "check %d: box %.2f %.2f %.2f %.2f um, %d markers on changed nets, %d between held nets" \
  $check_round {*}[lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}] \
  [llength $changed_markers] [llength $held_markers]]
foreach entry [count_by_rule $changed_markers] {
  log_line "  changed: $entry"
}
foreach entry [count_by_rule $held_markers] {
  log_line "  held: $entry"
}
foreach marker $changed_markers {
  lassign $marker rule layer x1 y1 x2 y2 nets
  log_line [format "  %s/%s: %s at %.3f %.3f um" $rule $layer [join $nets " and "] \
    [expr {($x1 + $x2) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {($y1 + $y2) / 2.0 / [$block getDbUnitsPerMicron]}]]
}

if { [llength $changed_markers] > 0 } {
  set channel [open $work_dir/markers_$check_round.txt w]
  foreach marker $changed_markers {
    puts $channel $marker
  }
  close $channel
  exit 3
}

file rename -force $spliced_odb $output_odb
log_line "written $output_odb"
