# TIMING CHECKS
# The reset pins are asynchronous: they carry a bounded delay to their
# synchronizers and no input delay, so check_setup lists them and the first
# stages they reach. Those lines are expected. Any other line stops the step.
with_output_to_variable report {check_setup -verbose}
set expected {^\s*(rst_n|rst_axi_n|u_core_reset_sync/stage1\S*/D|u_axi_reset_sync/stage1\S*/D)$}
set faults {}
set warning ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} continue
  if {[string trim $line] eq "" || [regexp $expected [string map {\\ {}} $line]]} continue
  lappend faults "$warning [string trim $line]"
}
if {[llength $faults]} {
  puts $report
  utl::error FLW 976 "Constraint check: [llength $faults] items: [lrange $faults 0 4]"
}
utl::info FLW 977 "Constraint check: check_setup lists only the asynchronous reset pins."
