# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# The platform's dont-use list bars every xp cell, the HB delay cells too.
# Hold repair gets them back, so a short scan hop takes one delay cell
# rather than a string of buffers.
unset_dont_use [get_lib_cells HB*]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
foreach corner $::env(CORNERS) {
  utl::info FLW 998 [format "Functional repair before: %s setup %.1f ps, hold %.1f ps." $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  utl::info FLW 998 [format "Functional repair after: %s setup %.1f ps, hold %.1f ps." $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
utl::info FLW 999 "Functional repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added."

# SUPPLIES OF THE NEW CELLS
global_connect
