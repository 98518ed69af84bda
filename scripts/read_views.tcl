# HAND-OFF VIEWS, READ AS THE CHIP READS THEM
# One level's abstract (LEF) and one corner's timing view (Liberty), read in
# OpenROAD around a single instance of the block in an otherwise empty
# design. The session fails on a view that the chip could not use:
#   - the LEF: a block of the expected size, every signal pin on a named
#     edge, VDD and VSS on each named supply layer and on no other, an
#     obstruction over the block on each named routing layer and none on a
#     layer left open;
#   - the Liberty: the same pins as the LEF, and a timing arc at every
#     signal pin but those named as having none (mode constants, unread
#     bits), which must then have none;
#   - timing: with the clock on the wrapper's clock port and every other
#     port at zero delay, paths through the instance are found in both
#     directions, and the worst of them are reported.
# Settings come from the environment (VIEW_*); the report goes to
# VIEW_REPORT.

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "views: FAIL $text"
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting VIEW_LEVEL]
# A second grade's views are named for it (havelock_dcs_900).
set view_name $level
if {[info exists ::env(VIEW_NAME)]} { set view_name $::env(VIEW_NAME) }
set corner [setting VIEW_CORNER]
set tech_lef [setting VIEW_TECH_LEF]
set lef [setting VIEW_LEF]
set lib [setting VIEW_LIB]
set size [setting VIEW_SIZE]
set pin_edges [setting VIEW_PIN_EDGES]
set supply_layers [setting VIEW_SUPPLY_LAYERS]
set obstructed [setting VIEW_OBS_LAYERS]
set open_layers [setting VIEW_OPEN_LAYERS]
set no_arc [setting VIEW_NO_ARC]
set clock_port [setting VIEW_CLOCK]
set period [setting VIEW_PERIOD]
set report [setting VIEW_REPORT]

foreach file [list $tech_lef $lef $lib] {
  if {![file readable $file]} {
    puts "VIEWS FAIL: missing input $file"
    exit 1
  }
}

# ABSTRACT
read_lef $tech_lef
read_lef $lef
set db [ord::get_db]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  puts "VIEWS FAIL: $lef has no macro $level"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK"} { fail "$level is of class [$master getType], not BLOCK" }
if {abs($width - [lindex $size 0]) > 0.0005 || abs($height - [lindex $size 1]) > 0.0005} {
  fail [format "%s is %.3f x %.3f um, not %s x %s" $level $width $height {*}$size]
}

set edge_count [dict create]
set lef_pins {}
set supply_seen [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict set supply_seen $name $layer 1
        continue
      }
      set edges {}
      if {[$box xMin] == 0} { lappend edges W }
      if {[$box xMax] == [$master getWidth]} { lappend edges E }
      if {[$box yMin] == 0} { lappend edges S }
      if {[$box yMax] == [$master getHeight]} { lappend edges N }
      set on_edge [lsearch -inline -all -regexp $edges "^([join $pin_edges |])\$"]
      if {![llength $on_edge]} {
        fail "signal pin $name lies on no edge of $pin_edges ($layer, edges: $edges)"
        continue
      }
      dict incr edge_count [lindex $on_edge 0]
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_seen $net]} {
    fail "no supply pin $net"
    continue
  }
  foreach layer $supply_layers {
    if {![dict exists $supply_seen $net $layer]} { fail "supply pin $net has no shape on $layer" }
  }
  foreach layer [dict keys [dict get $supply_seen $net]] {
    if {$layer ni $supply_layers} { fail "supply pin $net has shapes on $layer" }
  }
}

# An obstruction may leave strips along the die edge where nothing is
# drawn, as the bloated abstract does: each named layer must be covered over
# the block's whole width and at least 99% of its height.
set obstruction [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set full [expr {[$box xMin] <= 0 && [$box xMax] >= [$master getWidth]
    && ([$box yMax] - [$box yMin]) >= 0.99 * [$master getHeight]}]
  if {$full} {
    dict set obstruction $layer whole
  } elseif {![dict exists $obstruction $layer]} {
    dict set obstruction $layer part
  }
}
foreach layer $obstructed {
  if {![dict exists $obstruction $layer] || [dict get $obstruction $layer] ne "whole"} {
    fail "$layer is not obstructed over the whole block"
  }
}
foreach layer $open_layers {
  if {[dict exists $obstruction $layer]} { fail "$layer is obstructed but should be left to the supply pins" }
}

# TIMING VIEW
# The library is named for its view and corner, so that one grade's view
# cannot stand in for the other's.
read_liberty $lib
set libraries [lmap library [get_libs *] { get_name $library }]
if {$libraries ne [list ${view_name}_$corner]} {
  fail "$lib holds the library [join $libraries {, }], not ${view_name}_$corner"
}
set cells [get_lib_cells */$level]
if {[llength $cells] != 1} {
  puts "VIEWS FAIL: $lib gives [llength $cells] cells named $level"
  exit 1
}
set cell [lindex $cells 0]
set lib_pins {}
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus]} { lappend lib_pins [get_name $port] }
}
set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $only_lef] || [llength $only_lib]} {
  fail "pins of the LEF and the Liberty differ: LEF only [lrange $only_lef 0 9], Liberty only [lrange $only_lib 0 9]"
}

set arc_pins [dict create]
foreach set [$cell timing_arc_sets] {
  foreach port [list [$set from] [$set to]] {
    if {$port ne "NULL"} { dict set arc_pins [get_name $port] 1 }
  }
}
set without {}
set listed_with {}
foreach pin $lib_pins {
  if {$pin in {VDD VSS}} continue
  set listed [expr {$pin in $no_arc}]
  if {!$listed && ![dict exists $arc_pins $pin]} { lappend without $pin }
  if {$listed && [dict exists $arc_pins $pin]} { lappend listed_with $pin }
}
if {[llength $without]} { fail "[llength $without] signal pins have no timing arc: [lrange $without 0 9]" }
if {[llength $listed_with]} { fail "pins listed as having no arc have one: $listed_with" }

# ONE INSTANCE
# A wrapper with a port for each signal pin of the block.
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ${level}_wrapper]
set inst [odb::dbInst_create $block $master u_$level]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
}
set margin [expr {int(10 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {int([$master getWidth] + 2 * $margin)}] \
  [expr {int([$master getHeight] + 2 * $margin)}]]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
ord::design_created
write_verilog $report.wrapper.v

create_clock -name clock -period $period [get_ports $clock_port]
set_input_delay 0 -clock clock [all_inputs -no_clocks]
set_output_delay 0 -clock clock [all_outputs]

set channel [open $report w]
puts $channel "# $view_name, $corner: $lef and $lib around one instance, clock $clock_port at $period ps, other ports at 0"
puts $channel [format "# %s: %.3f x %.3f um, %d pins; signal pin shapes by edge: %s" $level $width $height \
  [llength $lef_pins] $edge_count]
puts $channel "# supply pins: [join [lmap net {VDD VSS} { expr {[dict exists $supply_seen $net] ? "$net on [lsort [dict keys [dict get $supply_seen $net]]]" : "$net missing"} }] {, }]"
puts $channel "# obstructions: [lsort [dict keys $obstruction]]"
puts $channel "# pins without arcs: [lsort [lmap pin $lib_pins { expr {$pin in {VDD VSS} || [dict exists $arc_pins $pin] ? [continue] : $pin} }]]"
set found 0
foreach {label options} [list \
    "setup into the block" [list -to [get_pins u_$level/*] -path_delay max] \
    "hold into the block" [list -to [get_pins u_$level/*] -path_delay min] \
    "setup out of the block" [list -from [get_pins u_$level/*] -path_delay max] \
    "hold out of the block" [list -from [get_pins u_$level/*] -path_delay min]] {
  set paths [find_timing_paths {*}$options -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [llength $paths]
  if {$timed == 0} {
    fail "no $label path"
    continue
  }
  set worst [lindex $paths 0]
  set line [format "views %s %s: %s, %d endpoints, worst slack %.1f ps at %s" $view_name $corner $label $timed \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
  puts $line
  puts $channel $line
  incr found
}
puts $channel ""
sta::redirect_file_append_begin $report
report_checks -path_delay max -to [get_pins u_$level/*] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins u_$level/*] -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_pins u_$level/*] -format full_clock_expanded -digits 1
report_checks -path_delay min -from [get_pins u_$level/*] -format full_clock_expanded -digits 1
sta::redirect_file_end
close $channel

puts [format "views %s %s: %.3f x %.3f um, %d pins, signal pin shapes by edge %s, supply on %s, arcs at %d of %d signal pins" \
  $view_name $corner $width $height [llength $lef_pins] $edge_count $supply_layers \
  [expr {[dict size $arc_pins]}] [expr {[llength $lib_pins] - 2}]]
if {[llength $failures]} {
  puts "VIEWS FAIL: $view_name $corner, [llength $failures] findings"
  exit 1
}
puts "VIEWS PASS: $view_name $corner"
