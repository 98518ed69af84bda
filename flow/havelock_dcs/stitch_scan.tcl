set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SPINE_SCAN_CHAINS)

# CLOCK TREE OF EACH FLOP
# A flop's clock net leads back through its clock gate to the clk port
# (core) or to the divider's output buffer (axi).
proc clock_tree {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return core
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 971 "Scan stitch: clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    if {[string map {\\ {}} [$inst getName]] eq "u_clock_divider/u_axi_clk_buf"} {
      return axi
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      utl::error FLW 972 "Scan stitch: clock net [$net getName] comes from [[$inst getMaster] getName]."
    }
    set net [$input getNet]
  }
}

# Each flop is listed as x, y, instance, clock net and clock tree, spare
# flops aside, since their scan pins stay tied. The
# divider flop hangs on the trunk, some 370 ps ahead of every other core
# register, so it counts as a tree of its own and gets a lockup latch too.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set tree [clock_tree $clock]
    if {[string match *u_clock_divider* [$inst getName]]} {
      set tree divider
    }
    lappend flops [concat [$inst getLocation] [list $inst [$clock getName] $tree]]
  }
}
if {[llength $flops] < 2 * $chains} {
  utl::error FLW 973 "Scan stitch: $chains chains for [llength $flops] scan flops."
}

# CHAIN ORDER
# The divider and AXI flops come first, then the core flops from north to
# south, so that only the first chain changes clock tree. Each chain runs south along the
# west half of its flops and back north along the east half, and within a
# half the flops of one clock net stay together, because a hop between two
# gated branches needs hold delay for their skew.
set ordered {}
foreach tree {divider axi core} {
  lappend ordered {*}[lsort -integer -decreasing -index 1 [lsearch -all -inline -index 4 $flops $tree]]
}
set total [llength $ordered]

proc half_order {flops direction} {
  set clock_y {}
  foreach flop $flops {
    dict lappend clock_y [lindex $flop 3] [lindex $flop 1]
  }
  set keyed {}
  foreach flop $flops {
    set ys [dict get $clock_y [lindex $flop 3]]
    lappend keyed [concat $flop [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  set keyed [lsort -integer $direction -index 1 $keyed]
  return [lsort -integer $direction -index 5 $keyed]
}

set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set latch_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lengths {}
set latches 0
set old_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order {}
  foreach tree {divider axi core} {
    set band [lsearch -all -inline -index 4 [lrange $ordered $first $last] $tree]
    if {![llength $band]} continue
    set middle [lindex [lsort -integer [lmap flop $band {lindex $flop 0}]] [expr {[llength $band] / 2}]]
    set west {}
    set east {}
    foreach flop $band {
      if {[lindex $flop 0] < $middle} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    lappend order {*}[half_order $west -decreasing] {*}[half_order $east -increasing]
  }
  lappend lengths [llength $order]

  # STITCH
  # Where the chain passes from one clock tree to the other, a lockup latch
  # on the launching flop's clock holds its bit for the half cycle of skew.
  # The RTL leaves the spine's scan inputs open, so port buffering has
  # passed them by. Each gets a buffer of its own at the pin.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $scan_in connect $port_net
  }
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $net
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 2]
    if {$previous ne "" && [lindex $previous 4] ne [lindex $flop 4]} {
      set launch [lindex $previous 2]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # The RTL ties the scan outputs low. Each port moves to a net of its own,
  # driven from the last flop through a buffer beside it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend old_nets [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}

# TIE CLEAN-UP
# A tie cell or buffer left driving nothing goes, back to the tie cell.
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
      utl::error FLW 974 "Scan stitch: the old scan output net [$net getName] is driven by $master_name."
    }
    set next NULL
    if {[string match BUF* $master_name]} {
      set next [[$cell findITerm A] getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}
utl::info FLW 975 "Scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches."
