source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb

# CONSTRAINTS
# The mode's own file, as sign-off reads it, at one corner.
if {[string index $::env(REPORT_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).spef
} elseif {[string index $::env(REPORT_SOURCE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# REPORTS
set corner [lindex $::env(CORNERS) 0]
set mode [lindex [split [file tail $::env(REPORT_SDC)] .] end-1]
set stem $::env(REPORTS_DIR)/$::env(REPORT_SOURCE)_${mode}_$corner
report_tns > $stem.summary
report_wns >> $stem.summary
report_worst_slack -max >> $stem.summary
report_worst_slack -min >> $stem.summary
report_check_types -max_slew -max_capacitance -violators >> $stem.summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded > $stem.max.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $stem.min.rpt
puts [exec cat $stem.summary]
