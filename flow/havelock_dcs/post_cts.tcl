set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION INSERTION DELAY
# The partitions' registers sit behind their clock pins by the clock tree
# path in the partition's slow view. The spine is balanced to the middle of
# its minimum and maximum rise.
set handle [open [lindex $::env(ADDITIONAL_LIBS) 0]]
set view [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view -> value]} {
    utl::error FLW 982 "Clock balance: the partition's slow view has no ${kind}_clock_tree_path."
  }
  lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set pin_sum 0.0
foreach name {u_part_nw u_part_sw u_part_ne u_part_se} {
  set pin_sum [expr {$pin_sum + [arrival [get_pins $name/clk]]}]
}
set target [expr {$pin_sum / 4 + $insertion}]

# LONG LEAF NETS
# The tree builder can leave a leaf buffer at its branch point, far from a
# thin group of sinks. On the plain flops' tap one buffer at the die centre
# drove 10 registers 70 to 116 um away at the spine's north end, with 133 ps
# of clock slew at SS. The sinks of each leaf net that reaches further than
# 40 um are split, up the spine, into groups no taller than 30 um, and each
# group gets a buffer at its centre. A single buffer at the centre of all
# the sinks still left the reset synchronizer 95 um from it (run top-10).
set leaf_cell $::env(CLOCK_LEAF_CELL)
set leaf_reach 40000
set group_height 30000
set far_nets {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y [$iterm getInst]]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set reach 0
  foreach sink $sinks {
    lassign $sink x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > $leaf_reach} {
    lappend far_nets [list [$net getName] [lsort -integer -index 1 $sinks] $reach]
  }
}

foreach far $far_nets {
  lassign $far name sinks reach
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > $group_height} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    incr index
    set sum_x 0.0
    set sum_y 0.0
    set members {}
    foreach sink $group {
      lassign $sink x y inst
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend members [$inst getName]
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      if {[[[sta::sta_to_db_pin $pin] getInst] getName] in $members} { lappend loads $pin }
    }
    set x [expr {$sum_x / [llength $group] / 1000.0}]
    set y [expr {$sum_y / [llength $group] / 1000.0}]
    insert_buffer -buffer_cell $leaf_cell -net $name -load_pins $loads -location [list $x $y] \
      -buffer_name ${name}_reach_$index -net_name ${name}_reach_$index
    utl::info FLW 985 [format "Clock leaf %s: %d of its sinks, up to %.1f um from its driver, on a buffer at (%.2f, %.2f) um." \
      $name [llength $group] [expr {$reach / 1000.0}] $x $y]
  }
}
estimate_parasitics -placement

# SPINE GROUPS
# Every spine register belongs to the first tap above it: the plain flops'
# tap, the clock gates' tap or the divided clock.
set taps [list {*}$::clock_taps axi_clk]
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set step 0} {$step < 50 && [$net getName] ni $taps} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {[$net getName] in $taps} {
    dict lappend groups [$net getName] $pin
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# DELAY ON EACH TAP
# Buffers go in one at a time between a tap and its tree until the group's
# mean arrival is within half a buffer of the target.
set delay_cell $::env(CLOCK_DELAY_CELL)
foreach tap $taps {
  if {![dict exists $groups $tap]} {
    utl::error FLW 983 "Clock balance: no register behind $tap."
  }
  set pins [dict get $groups $tap]
  set before [mean_arrival $pins]
  set mean $before
  set driver [lindex [lmap iterm [[$block findNet $tap] getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  set location [[$driver getInst] getLocation]
  set location [list [expr {double([lindex $location 0]) / 1000}] [expr {double([lindex $location 1]) / 1000}]]
  # The divider's output buffer is kept from repair, which also keeps the
  # resizer from inserting after it, so it is released for this step alone.
  set keep [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  set net $tap
  set step 20.0
  set count 0
  while {$target - $mean > $step / 2 && $count < 60} {
    incr count
    set buffer [insert_buffer -buffer_cell $delay_cell -net $net -location $location \
      -buffer_name ${tap}_delay_$count -net_name ${tap}_delay_$count]
    set net [[[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] getName]
    estimate_parasitics -placement
    set next [mean_arrival $pins]
    set step [expr {max(5.0, $next - $mean)}]
    set mean $next
  }
  [$driver getInst] setDoNotTouch $keep
  utl::info FLW 984 [format "Clock balance: %s, %d registers, mean arrival %.1f ps to %.1f ps with %d buffers, target %.1f ps." \
    $tap [llength $pins] $before $mean $count $target]
}

# RESET PINS IN SHIFT
# In shift the synchronizers are bypassed and the reset pins are timed like
# the tester's other inputs, so each first stage needs hold delay that the
# functional constraints, with their false path, never ask for. Four delay
# cells cover the 95 ps missed at the slow corner and 72 ps at the fast one.
foreach domain {core axi} {
  set pin [get_pins u_${domain}_reset_sync/stage1*/D]
  for {set count 1} {$count <= 4} {incr count} {
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net \
      -buffer_name ${domain}_reset_hold_$count -net_name ${domain}_reset_hold_$count
  }
}

# MEAN CLOCK REFERENCE
# The partition budgets become hold targets against the plain flop that now
# stands nearest the partitions' mean register arrival.
set best ""
set plain_tap [lsearch -inline -glob [dict keys $groups] clk_plain*]
foreach pin [dict get $groups $plain_tap] {
  set offset [expr {abs([arrival $pin] - $target)}]
  if {$best eq "" || $offset < $best} {
    set best $offset
    set ::partition_mean_pin [get_full_name $pin]
  }
}
utl::info FLW 986 [format "Partition budgets: hold targets against %s, %.1f ps from the mean." $::partition_mean_pin $best]

# PORT BUDGETS AND REPAIR
source $::env(SHARED_SCRIPTS)/post_cts.tcl
