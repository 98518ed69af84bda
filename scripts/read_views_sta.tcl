# THE TIMING VIEW IN OPENSTA
# The wrapper netlist that read_views.tcl wrote, linked against one corner's
# Liberty of the block alone, with the same clock and zero port delays.
foreach name {VIEW_LEVEL VIEW_CORNER VIEW_LIB VIEW_CLOCK VIEW_PERIOD VIEW_REPORT} {
  if {![info exists ::env($name)]} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}
set level $::env(VIEW_LEVEL)
set view_name $level
if {[info exists ::env(VIEW_NAME)]} { set view_name $::env(VIEW_NAME) }
set corner $::env(VIEW_CORNER)
set wrapper $::env(VIEW_REPORT).wrapper.v
foreach file [list $::env(VIEW_LIB) $wrapper] {
  if {![file readable $file]} {
    puts "VIEWS FAIL: missing input $file"
    exit 1
  }
}

read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design ${level}_wrapper
create_clock -name clock -period $::env(VIEW_PERIOD) [get_ports $::env(VIEW_CLOCK)]
set_input_delay 0 -clock clock [all_inputs -no_clocks]
set_output_delay 0 -clock clock [all_outputs]

set failed 0
foreach {label delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "views: FAIL no $label path in OpenSTA"
    set failed 1
    continue
  }
  set worst [lindex $paths 0]
  puts [format "views %s %s: OpenSTA %s, %d endpoints, worst slack %.1f ps at %s" $view_name $corner $label \
    [llength $paths] [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
if {$failed} {
  puts "VIEWS FAIL: $view_name $corner in OpenSTA"
  exit 1
}
puts "VIEWS PASS: $view_name $corner in OpenSTA"
