set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS AND PORTS
# Each flop carries the mean x of its clock net (the root or a gate's
# output), so that a chain takes the flops of one clock net in a row.
set flops {}
set domains {}
# Spare flops stay off the chains, with their scan pins tied.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [concat [$inst getLocation] [list $inst $clock]]
    dict lappend domains $clock [lindex [$inst getLocation] 0]
  }
}
set domain_x {}
dict for {clock xs} $domains {
  dict set domain_x $clock [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}
set flops [lmap flop $flops {lreplace $flop 3 3 [dict get $domain_x [lindex $flop 3]]}]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || [llength $flops] < 2 * $chains} {
  utl::error FLW 961 "Scan stitch: $chains chains for [llength $flops] scan flops."
}

# Port buffers may stand between a pin and the chain, so both ends follow
# single buffers inward from the port.
proc chain_entry_net {net} {
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]] || [$load isOutputSignal]} {
      break
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# CHAIN ORDER
# The flops are cut by height into one band per chain. Each chain runs west
# along the lower half of its band and back east along the upper half, so it
# starts and ends near the pin edge. Within a half the flops go by clock
# net, because a hop between two gated branches needs hold delay for their
# skew.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
set lengths {}
set old_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$middle - 1}]]]
  set lower [lsort -integer -decreasing -index 3 $lower]
  set upper [lsort -integer -index 0 [lrange $band $middle end]]
  set upper [lsort -integer -index 3 $upper]
  set order {}
  foreach flop [concat $lower $upper] {
    lappend order [lindex $flop 2]
  }
  lappend lengths [llength $order]

  # STITCH
  set net [chain_entry_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low, and the ports may share the tie net.
  # Each port moves to a net of its own, driven from the last flop through a
  # buffer placed beside it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend old_nets [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$inst findITerm QN] getNet]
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
      utl::error FLW 962 "Scan stitch: the old scan output net [$net getName] is driven by $master_name."
    }
    set next "NULL"
    if {[string match BUF* $master_name]} {
      set next [[$cell findITerm A] getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}
utl::info FLW 963 "Scan stitch: $total flops in $chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]."
