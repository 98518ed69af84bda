set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell $::env(TRUNK_BUFFER_CELL)

# ROOT
# The root stands at the midpoint of the four partition clock pins.
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}
set xs {}
set ys {}
foreach name $partitions {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root_x [expr {[tcl::mathop::+ {*}$xs] / 4.0 / $dbu}]
set root_y [expr {[tcl::mathop::+ {*}$ys] / 4.0 / $dbu}]

# TRUNK
# Buffers at an even pitch of at most TRUNK_PITCH from the clk pin down the
# spine's centre to the root. Each one takes over every load of the net
# above it, so the root ends up driving the whole tree.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]
set steps [expr {int(ceil(($pin_y - $root_y) / $::env(TRUNK_PITCH)))}]
set net clk
set trunk {}
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$pin_y - ($pin_y - $root_y) * $step / $steps}]
  set name [expr {$step == $steps ? "clk_root" : "clk_trunk_$step"}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -net $net \
    -location [list $root_x $y] -buffer_name $name -net_name $name]]
  $buffer setSourceType NETLIST
  lappend trunk $buffer
  set net [[[$buffer findITerm Y] getNet] getName]
}
set root_net [[[lindex $trunk end] findITerm Y] getNet]

# DIVIDER
# The divider flop, its lockup latch and the test-mode clock mux (the one
# load that is no clock pin) hang on the first trunk net, so that axi_clk
# starts as early as the core tree allows. Its registers are brought to the
# core's latency after the tree is built.
set north_net [[[lindex $trunk 0] findITerm Y] getNet]
set mux_pin ""
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
  set divider [string match *u_clock_divider* [$inst getName]]
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    foreach source [$data getITerms] {
      if {[$source isOutputSignal] && [string match *u_clock_divider* [[$source getInst] getName]]} {
        set divider 1
      }
    }
  }
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    set mux_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set divider 1
  }
  if {$divider} {
    $iterm disconnect
    $iterm connect $north_net
  }
}

# In shift the mux passes the clock straight to axi_clk. Delay cells in
# front of it stand in for the divider flop, so that the AXI registers are
# not ahead of the core ones in shift either.
set mux_pin [get_pins [string map {\\ {}} $mux_pin]]
for {set count 1} {$count <= 5} {incr count} {
  set net [get_full_name [get_nets -of_objects $mux_pin]]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $net -load_pins $mux_pin \
    -buffer_name clk_test_delay_$count -net_name clk_test_delay_$count
}

# BRANCHES
# One buffer above the root drives the north pair's clock pins and one
# below it the south pair's, at the pins' height, so the four branches are
# mirror images. The spine's clock gates and its plain flops get a tap each
# at the root, because the tree builder balances neither against the other.
set gated {}
set plain {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated $pin
  } else {
    lappend plain $pin
  }
}
foreach {pair side} {{u_part_nw u_part_ne} north {u_part_sw u_part_se} south} {
  set pins [lmap name $pair {get_pins $name/clk}]
  set y [expr {double([lindex $ys [lsearch $partitions [lindex $pair 0]]]) / $dbu}]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [$root_net getName] -load_pins $pins \
    -location [list $root_x $y] -buffer_name clk_$side -net_name clk_$side]
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
}
set taps {}
foreach {pins name} [list $gated clk_gated $plain clk_plain] {
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [$root_net getName] -load_pins $pins \
    -location [list $root_x $root_y] -buffer_name $name -net_name $name]
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
  lappend taps [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}

# LEAF TREES
# The tree builder grows a tree on each tap and on every gated or divided
# clock net below them, and leaves the trunk and branches as they are.
# The balance after the tree finds the taps by these names.
set ::clock_taps [lmap net $taps {$net getName}]
set leaf_nets $::clock_taps
lappend leaf_nets axi_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[join $leaf_nets { }]}"
utl::info FLW 981 [format "Clock trunk: %d buffers to the root at (%.2f, %.2f) um, %d gates and %d plain sinks on their taps, %d leaf nets." \
  $steps $root_x $root_y [llength $gated] [llength $plain] [llength $leaf_nets]]
