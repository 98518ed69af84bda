# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
