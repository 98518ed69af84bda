source $::env(TOP_HOOKS)/place_reset_sync.tcl
source $::env(TOP_HOOKS)/stitch_scan.tcl
source $::env(TOP_HOOKS)/check_constraints.tcl
