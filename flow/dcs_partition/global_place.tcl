source $::env(SHARED_SCRIPTS)/stitch_scan.tcl
source $::env(SHARED_SCRIPTS)/place_spares.tcl
source $::env(SHARED_SCRIPTS)/check_constraints.tcl
source $::env(SHARED_SCRIPTS)/check_supply.tcl
