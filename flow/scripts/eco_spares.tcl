# Spare rewiring for a metal-only change. A level's change script sources
# this after reading the released final database, and describes each new
# gate by the spare kind it takes and the nets on its pins.

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_used {}
set ::eco_changed [dict create]
set ::eco_log {}

proc eco_note {line} {
  puts $line
  lappend ::eco_log $line
}

proc eco_fail {message} {
  puts "ECO-FAIL $message"
  exit 1
}

# LOOKUP
# Names in the database carry escapes before / and brackets, so every
# instance is indexed once by its plain name.
set ::eco_insts [dict create]
foreach inst [$::eco_block getInsts] {
  dict set ::eco_insts [string map {\\ {}} [$inst getName]] $inst
}

proc eco_inst {name} {
  if {![dict exists $::eco_insts $name]} { eco_fail "no instance $name" }
  return [dict get $::eco_insts $name]
}

proc eco_net {name} {
  foreach candidate [list $name [string map {\[ \\[ \] \\] / \\/} $name] [string map {\[ \\[ \] \\]} $name]] {
    set net [$::eco_block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  eco_fail "no net $name"
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin on [$inst getName]" }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_iterm $inst $pin] getNet]
  if {$net eq "NULL"} { eco_fail "pin [$inst getName]/$pin is open" }
  return $net
}

proc eco_master_is {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    eco_fail "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# The cell that drives a net, and the instance behind a chain of buffers.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc eco_through_buffers {net} {
  set inst [eco_driver $net]
  while {[string match BUFx* [[$inst getMaster] getName]]} {
    set inst [eco_driver [eco_net_of $inst A]]
  }
  return $inst
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_um {value} {
  return [format %.1f [expr {double($value) / $::eco_dbu}]]
}

# Metal layers of a net's routing, by number, for the record and for the
# choice of taps below.
proc eco_wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend layers [$layer getRoutingLevel]
    }
  }
  return [lsort -integer -unique $layers]
}

proc eco_is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

# The nets of a buffer tree, from the net that its first buffer reads
proc eco_tree {net} {
  set root $net
  while {1} {
    set driver [$root getFirstDriverInst]
    if {$driver eq "NULL" || ![eco_is_buffer $driver]} break
    set root [eco_net_of $driver A]
  }
  set tree {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend tree $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[eco_is_buffer $load]} {
        lappend pending [eco_net_of $load Y]
      }
    }
  }
  return $tree
}

# The net of a tree whose pins lie nearest the point in a small box, and
# its distance, or nothing where every net routes at or above the level
proc eco_best_in_tree {tree point below} {
  set best {}
  foreach current $tree {
    set box [$current getTermBBox]
    set layers [eco_wire_layers $current]
    if {$box eq "NULL" || ([llength $layers] && [lindex $layers end] >= $below)} continue
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {[eco_distance $centre $point] + ([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 2}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $current $distance]
    }
  }
  return $best
}

# A net in the buffer tree of the given net, of the same polarity, whose
# pins lie nearest the point in a small box, so that the new load
# lengthens no long branch. Its routing must stay below the given level,
# since the change reroutes every net it touches and the layers above that
# level are held unchanged.
proc eco_nearest_copy {net point {below 99}} {
  set best [eco_best_in_tree [eco_tree $net] $point $below]
  if {![llength $best]} { eco_fail "no copy of [$net getName] routed below level $below" }
  return [lindex $best 0]
}

# The same for the opposite polarity, taken behind the inverters that the
# net's tree already drives, or nothing where each of them routes at or
# above the level
proc eco_nearest_inverse {net point {below 99}} {
  set best {}
  foreach current [eco_tree $net] {
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![string match INVx* [[[$iterm getInst] getMaster] getName]]} continue
      set candidate [eco_best_in_tree [eco_tree [eco_net_of [$iterm getInst] Y]] $point $below]
      if {[llength $candidate] && (![llength $best] || [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
  }
  return [lindex $best 0]
}

# The opposite polarity of a net near the pool's anchor, from a spare
# inverter where no existing one can be tapped below M5
proc eco_inverse {net role} {
  set inverse [eco_nearest_inverse $net $::eco_anchor 5]
  if {$inverse ne ""} { return $inverse }
  return [eco_gate inv $role Y [list A [eco_nearest_copy $net $::eco_anchor 5]] {}]
}

# Port registers whose outputs reach a net through logic, by plain name
proc eco_cone_sources {net {depth 6}} {
  set sources {}
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} { return $sources }
  set master [[$driver getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return [list [string map {\\ {}} [$driver getName]]]
  }
  if {$depth == 0} { return [list "deep"] }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend sources {*}[eco_cone_sources [$iterm getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $sources]
}

# SPARE POOL
# Free spares are taken from the register cluster beside the changed logic
# first, then from the plain clusters nearest it.
proc eco_cluster_of {inst} {
  regexp {^(spare_.*)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster
  return $cluster
}

proc eco_kind_of {inst} {
  regexp {_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
  return $kind
}

proc eco_pool {register_cluster} {
  set anchor {}
  set plain {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} continue
    if {[eco_cluster_of $inst] eq $register_cluster} {
      lappend anchor $inst
    } elseif {[string match spare_plain_* $name]} {
      lappend plain $inst
    }
  }
  if {![llength $anchor]} { eco_fail "no spare cluster $register_cluster" }
  set ::eco_register_cluster $register_cluster
  set xs 0
  set ys 0
  foreach inst $anchor {
    lassign [eco_centre $inst] x y
    incr xs $x
    incr ys $y
  }
  set ::eco_anchor [list [expr {$xs / [llength $anchor]}] [expr {$ys / [llength $anchor]}]]
  set ranked {}
  foreach inst $plain {
    lappend ranked [list [eco_distance [eco_centre $inst] $::eco_anchor] $inst]
  }
  set anchor_named [lmap inst $anchor {list [$inst getName] $inst}]
  set ::eco_pool [concat [lmap entry [lsort -dictionary -index 0 $anchor_named] {lindex $entry 1}] \
    [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]]
}

proc eco_tie_level {net} {
  set driver [eco_driver $net]
  set master [[$driver getMaster] getName]
  if {[string match TIEHI* $master]} { return high }
  if {[string match TIELO* $master]} { return low }
  return ""
}

# Free spares of an instance's kind in its cluster. A cluster keeps its
# last spare of each kind, so that every cell stays within reach of a free
# spare of each kind for the next change.
proc eco_free_in_cluster {inst} {
  set cluster [eco_cluster_of $inst]
  set kind [eco_kind_of $inst]
  set free 0
  foreach other $::eco_pool {
    if {[eco_cluster_of $other] eq $cluster && [eco_kind_of $other] eq $kind && [$other getName] ni $::eco_used} {
      incr free
    }
  }
  return $free
}

# Takes a free spare of a kind whose pins left on their tie net sit at the
# level that the gate's function needs: from the register cluster while it
# has one, else from the plain cluster nearest the given point (the gate's
# inputs), else the first in the pool. Taken by distance from the register
# cluster alone, a chain of gates zigzagged across the partition once the
# near clusters were used (run E4).
proc eco_take {kind ties {point {}}} {
  set best ""
  set best_distance -1
  foreach inst $::eco_pool {
    if {[eco_kind_of $inst] ne $kind || [$inst getName] in $::eco_used} continue
    if {[eco_free_in_cluster $inst] < 2} continue
    set fits 1
    foreach {pin level} $ties {
      if {[eco_tie_level [eco_net_of $inst $pin]] ne $level} { set fits 0 }
    }
    if {!$fits} continue
    if {[eco_cluster_of $inst] eq $::eco_register_cluster || ![llength $point]} { return $inst }
    set distance [eco_distance [eco_centre $inst] $point]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} { return $best }
  eco_fail "no free spare $kind with ties $ties"
}

# The mean centre of the pins on a gate's input nets
proc eco_inputs_centre {inputs} {
  set xs 0
  set ys 0
  set count 0
  foreach {pin net} $inputs {
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc eco_changed {net} {
  dict set ::eco_changed [$net getName] $net
}

# Tie nets are dont_touch, so the flag is lifted around each edit.
proc eco_connect {inst pin net} {
  set iterm [eco_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_changed $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  eco_changed $net
}

# One new gate: its input pins on the given nets, the rest left on their
# tie net at the given level, and its output on a new net of the role's name.
proc eco_gate {kind role output inputs ties} {
  set inst [eco_take $kind $ties [eco_inputs_centre $inputs]]
  set ::eco_last [$inst getName]
  lappend ::eco_used [$inst getName]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set result [odb::dbNet_create $::eco_block eco1_$role]
  if {$result eq "NULL"} { eco_fail "net eco1_$role exists" }
  eco_connect $inst $output $result
  set pins [lmap {pin net} $inputs {format "%s=%s" $pin [$net getName]}]
  eco_note [format "%-44s %-20s %-22s %s -> %s" [$inst getName] [[$inst getMaster] getName] $role $pins eco1_$role]
  lappend ::eco_roles [list [$inst getName] [[$inst getMaster] getName] [eco_cluster_of $inst] $role]
  return $result
}

# A pin of existing logic moved to a new net
proc eco_break {inst pin net} {
  set old [eco_net_of $inst $pin]
  eco_connect $inst $pin $net
  eco_note "break [$inst getName]/$pin: [$old getName] -> [$net getName]"
}

# SCAN STITCH
# A new flop goes into a chain at the nearest scan flop's SI: the net that
# fed that SI feeds the new flop's SI through two spare buffers, and the new
# flop's QN feeds the SI. A scan net that drives that SI alone (a hold
# buffer's output) is taken first, because a tapped net is routed again
# whole, and a functional QN net in dense logic left a short at a pin that
# no check round mended (run E4). The new flop's ungated clock can arrive
# later than that of the flop before it, and a direct wire missed hold at FF
# by 0.9 ps, so the buffers delay the scan data.
proc eco_stitch {flop role} {
  set centre [eco_centre $flop]
  set ranked {}
  foreach inst [$::eco_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend ranked [list [eco_distance [eco_centre $inst] $centre] $inst]
  }
  set following ""
  foreach pins_wanted {2 any} {
    foreach entry [lsort -integer -index 0 $ranked] {
      set candidate [lindex $entry 1]
      set scan_net [[eco_iterm $candidate SI] getNet]
      if {$scan_net eq "NULL" || [$scan_net getFirstDriverInst] eq "NULL"} continue
      if {[eco_tie_level $scan_net] ne ""} continue
      if {$pins_wanted ne "any" && [llength [$scan_net getITerms]] != $pins_wanted} continue
      if {[llength [eco_wire_layers $scan_net]] && [lindex [eco_wire_layers $scan_net] end] >= 5} continue
      set following $candidate
      break
    }
    if {$following ne ""} break
  }
  if {$following eq ""} { eco_fail "no chain flop found for [$flop getName]" }
  set previous [$scan_net getFirstDriverInst]
  set scan_enable [eco_nearest_copy [eco_net_of $following SE] $centre 5]
  eco_connect $following SI [eco_net_of $flop QN]
  eco_connect $flop SE $scan_enable
  set scan_delayed [eco_gate buf ${role}_scan_in0 Y [list A $scan_net] {}]
  set scan_in [eco_gate buf ${role}_scan_in1 Y [list A $scan_delayed] {}]
  eco_connect $flop SI $scan_in
  eco_note "stitch [$previous getName] -> [$flop getName] -> [$following getName], SE on [$scan_enable getName]"
}

# OUTPUTS
# The changed nets lose their wiring, so that the route step lays them
# again. The used spares, their roles and the changed nets are written for
# the route step and the checks.
proc eco_finish {} {
  set all_layers {}
  foreach name [lsort [dict keys $::eco_changed]] {
    set net [dict get $::eco_changed $name]
    set layers [eco_wire_layers $net]
    set all_layers [lsort -integer -unique [concat $all_layers $layers]]
    set pins [llength [$net getITerms]]
    if {[llength $layers]} {
      eco_note [format "changed %-44s %3d pins, released wiring on M%s" [$net getName] $pins [join $layers ,M]]
    } else {
      eco_note [format "changed %-44s %3d pins, new" [$net getName] $pins]
    }
    if {[llength $layers] && [lindex $layers end] >= $::env(ECO_KEEP_LEVEL)} {
      eco_fail "[$net getName] has released wiring on M[lindex $layers end], a held layer"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  set file [open $::env(ECO_NETS) w]
  foreach name [lsort [dict keys $::eco_changed]] { puts $file $name }
  close $file

  set file [open $::env(ECO_SPARES_USED) w]
  puts $file "instance\tmaster\tcluster\trole"
  foreach row $::eco_roles { puts $file [join $row \t] }
  close $file

  set file [open $::env(ECO_LOG) w]
  foreach line $::eco_log { puts $file $line }
  puts $file "[llength $::eco_roles] spares used, [dict size $::eco_changed] nets changed, released wiring on M[join $all_layers ,M]"
  close $file

  write_db $::env(ECO_PATCHED_ODB)
}
