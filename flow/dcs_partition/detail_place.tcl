set ::supply_trace_cells 1
source $::env(SHARED_SCRIPTS)/check_supply.tcl
