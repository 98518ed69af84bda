source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Functional mode, as sign-off reads it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts [format "CORNER %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set own 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr own
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "CELLS %d of the top's own, %.1f%% SLVT, taps left out" $own [expr {100.0 * $slvt / $own}]]
