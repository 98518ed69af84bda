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
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES OF THE NEW CELLS
global_connect
