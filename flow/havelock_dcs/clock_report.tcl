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
    [expr {[get_property $pin arrival_max_rise] * 1e12}] [expr {[get_property $pin slew_max_rise] * 1e12}]]
}

# LATENCY AND SKEW
# With internal latency the partitions' registers count at their pins'
# arrival plus the insertion delay in their views.
report_clock_latency -include_internal_latency -digits 1
report_clock_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
