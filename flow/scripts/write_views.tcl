source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS
# The views come from the functional constraints, without a driving cell on
# the clock port.
set ::partition_view 1
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
