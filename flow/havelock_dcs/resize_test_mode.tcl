# Sourced before and after repair_design: the first call lifts test_mode's
# case analysis, so that repair sees the slews of its constant nets, and the
# second sets it again.
if {[info exists ::test_mode_free]} {
  set_case_analysis 0 [get_ports test_mode]
  unset ::test_mode_free
} else {
  unset_case_analysis [get_ports test_mode]
  set ::test_mode_free 1
}
