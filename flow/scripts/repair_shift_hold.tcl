source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set block [ord::get_db_block]

# SHIFT CONSTRAINTS
# The mode's own file is read into a fresh session, since constraints that
# one mode leaves behind would time the other wrongly.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_shift {label} {
  foreach corner $::env(CORNERS) {
    set setup [format %.1f [sta::worst_slack -max -corner $corner]]
    set hold [format %.1f [sta::worst_slack -min -corner $corner]]
    utl::info FLW 987 "Shift repair $label: $corner setup $setup ps, hold $hold ps."
  }
}

# HOLD REPAIR
set before [llength [$block getInsts]]
report_shift before
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_shift after
utl::info FLW 988 "Shift repair: [expr {[llength [$block getInsts]] - $before}] cells added."

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
