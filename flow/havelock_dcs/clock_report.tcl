source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb

# Functional mode on the built tree, one corner a session
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[string index $::env(REPORT_SOURCE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PARTITION CLOCK PINS
foreach name {u_part_nw u_part_sw u_part_ne u_part_se} {
  set pin [get_pins $name/clk]
  puts [format "PIN %s/clk arrival %.1f ps, slew %.1f ps" $name \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# SPINE REGISTERS
# The divider flop hangs on the trunk on purpose and is listed alone.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_part_* $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string match *u_clock_divider* $name]} {
    puts [format "DIVIDER %s arrival %.1f ps" $name $arrival]
    continue
  }
  lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "SPINE %d registers, arrival min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
  [lindex $arrivals [expr {$count - 1 - $count / 20}]] [lindex $arrivals end]]

# LATENCY AND SKEW
# With internal latency the partitions' registers count at their pins'
# arrival plus the insertion delay in their views.
report_clock_latency -include_internal_latency -digits 1
report_clock_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
