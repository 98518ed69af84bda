source $::env(TOP_HOOKS)/stitch_scan.tcl
source $::env(TOP_HOOKS)/check_constraints.tcl
