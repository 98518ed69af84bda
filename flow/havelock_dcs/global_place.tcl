foreach inst $::reset_sync_cells {
  $inst setPlacementStatus PLACED
}
source $::env(TOP_HOOKS)/stitch_scan.tcl
source $::env(SHARED_SCRIPTS)/place_spares.tcl
source $::env(TOP_HOOKS)/check_constraints.tcl
