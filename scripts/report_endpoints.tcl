set level $::env(ENDPOINT_LEVEL)
set mode $::env(ENDPOINT_MODE)
set corner $::env(ENDPOINT_CORNER)
set flow_home $::env(FLOW_HOME)
set database build/$level/results/6_final.odb
set sdc constraints/$level.$mode.sdc

proc fail {message} {
  puts "ENDPOINTS FAIL: $message"
  exit 1
}

# LIBRARIES
if {$level ni {dcs_partition havelock_dcs}} { fail "unknown level $level" }
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} { fail "no single $group $vt $corner Liberty in $lib_dir" }
    lappend libraries {*}$found
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
if {$level eq "havelock_dcs"} {
  lappend libraries build/dcs_partition/results/dcs_partition_[dict get {SS slow FF fast} $corner].lib
}

foreach file [concat $libraries [list $database $sdc]] {
  if {![file readable $file]} { fail "missing input $file" }
}

# CLOCK GATES
# The kit's clock gates carry a condition on their clock arc, and OpenSTA
# passes no edge through a gate whose SE is held at 1, which leaves the
# registers behind it untimed in shift. The sequential views are read from
# run-time copies without that condition, as sign-off reads them.
set copies build/endpoints/$corner
file mkdir $copies
foreach library $libraries {
  if {![string match *_SEQ_* [file tail $library]]} {
    read_liberty $library
    continue
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set gates [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$gates} { fail "no clock gate condition found in $library" }
  set copy $copies/[file tail $library]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_db $database

set unresolved 0
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] eq ""} { incr unresolved }
}
if {$unresolved} { fail "$unresolved cells without a Liberty view" }

# CONSTRAINTS
# Counts need no parasitics, so the layout is timed without them.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# CLASSES
# A pin is named by what it is on: scan flop D, SI and SE, plain flop,
# lockup latch, clock gate ENA and SE, register file, partition, port.
proc pin_class {pin} {
  if {[get_property $pin is_port]} { return "output port" }
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  set name [get_property $pin lib_pin_name]
  switch -glob -- $cell {
    SDF* { return "scan flop $name" }
    DFF* { return "plain flop $name" }
    DLL* - DHL* { return "latch $name" }
    ICG* { return "clock gate $name" }
    fakeregfile* { return "register file" }
    dcs_partition { return "partition pin" }
  }
  return "other $cell/$name"
}

# TIMED CHECKS
foreach side {max min} {
  set counts [dict create]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    dict incr counts [pin_class [$end pin]]
  }
  if {![dict size $counts]} { fail "no timed endpoint for $side in $mode at $corner" }
  foreach class [lsort [dict keys $counts]] {
    puts [format "endpoints %s %s %s %s %-20s %6d" $level $mode $corner $side $class [dict get $counts $class]]
  }
}

# HELD PINS
# A scan enable pin held by case analysis has no check in this mode.
foreach {pattern class} {SDF*/SE "scan flop SE" ICG*/SE "clock gate SE"} {
  set held 0
  set total 0
  foreach pin [get_pins -quiet -hierarchical * -filter "lib_pin_name == [file tail $pattern]"] {
    if {![string match [file dirname $pattern] [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr total
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr held }
  }
  if {!$total} { fail "no $class pins found" }
  puts [format "held %s %s %s %-20s %6d of %d" $level $mode $corner $class $held $total]
}
