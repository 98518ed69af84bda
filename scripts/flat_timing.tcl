set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set run_label $mode
if {[info exists ::env(FLAT_NAME)]} { set run_label $::env(FLAT_NAME) }
set reports $::env(FLAT_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc $::env(FLAT_SDC)
set limits $::env(FLAT_LIMITS)
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# The SDC takes its 850 MHz row where GRADE is unset, so every run must
# name its grade.
if {![info exists ::env(GRADE)]} { fail "GRADE is not set for the $run_label run" }

# LIBRARIES
# The netlists use LVT and SLVT cells only. The register file has a typical
# view only, which stands in at both corners.
if {$corner ni {SS FF}} { fail "unknown corner $corner" }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} { fail "no single $group $vt $corner Liberty in $lib_dir" }
    lappend libraries {*}$found
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

foreach file [concat $libraries [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc $limits]] {
  if {![file readable $file]} { fail "missing input $file" }
}
foreach library $libraries { read_liberty $library }

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design havelock_dcs

set unresolved {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] eq ""} { lappend unresolved [get_full_name $instance] }
}
if {[llength $unresolved]} { fail "[llength $unresolved] cells unresolved, first [lindex $unresolved 0]" }
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} { fail "no instance $partition" }
}

# PARASITICS
read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $partition_spef }

# CONSTRAINTS
# The top's SDC alone is read. Its clocks reach the partitions' registers
# through their clock pins, and the partition SDC would clock them again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "$sdc at GRADE $::env(GRADE): $message" }

# The uncertainty is taken from the locked limits, the largest entry for
# each check, so that a looser SDC cannot pass here.
set channel [open $limits]
set limits_text [read $channel]
close $channel
set entries [regexp -all -inline {uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $limits_text]
if {![llength $entries]} { fail "no uncertainty in $limits" }
set hold_uncertainty 0
set setup_uncertainty 0
foreach {match hold setup} $entries {
  set hold_uncertainty [expr {max($hold_uncertainty, $hold * 1000)}]
  set setup_uncertainty [expr {max($setup_uncertainty, $setup * 1000)}]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# GRADE PERIOD
# The core clock of the SDC may not be slower than the mode's clock in the
# limits, which would time a grade against the other grade's limits.
set limit_period ""
foreach table [lrange [split [string map {"\[\[" "\x01"} $limits_text] "\x01"] 1 end] {
  if {![string match {timing.clock\]\]*} $table]} continue
  if {![regexp {\nname\s*=\s*"\*"} $table]} continue
  if {![regexp {\nmodes\s*=\s*\[([^\]]*)\]} $table -> modes] || [lsearch -exact [string map {, " "} $modes] $mode] < 0} continue
  if {[regexp {\nperiod_ns\s*=\s*([0-9.]+)} $table -> period]} { set limit_period [expr {$period * 1000}] }
}
if {$limit_period eq ""} { fail "no $mode clock period in $limits" }
set sdc_period [get_property [get_clocks core_clk] period]
if {$sdc_period > $limit_period + 0.05} {
  fail [format "core_clk at %.1f ps in %s at GRADE %s is slower than the %.1f ps of %s" \
    $sdc_period $sdc $::env(GRADE) $limit_period $limits]
}

# The register file derate lives in the partition SDC, which is not read here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
# The SDC sets the port loads after the top SPEF was read, and OpenSTA
# times a later load only once the parasitics are read again.
read_spef $top_spef

# ANNOTATION
# A driver without a load (clock tree dummy loads, unused register file
# outputs, unread address bits) has no wire to annotate.
proc load_count {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} { incr count [load_count $inner] }
    } else {
      incr count
    }
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {Found \d+ unannotated} $line]} {
    set section full
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [load_count $net] > 0} { lappend missing $driver }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    lappend partial $load
  }
}
if {$section ne "partial"} { fail "parasitic annotation report not understood" }
if {[llength $missing] || [llength $partial]} {
  set channel [open $reports/unannotated.rpt w]
  puts $channel $annotation
  close $channel
  fail "[llength $missing] drivers and [llength $partial] loads without parasitics, first\
    [lindex [concat $missing $partial] 0] (see $reports/unannotated.rpt)"
}
set unpropagated {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { lappend unpropagated [get_name $clock] }
}
if {[llength $unpropagated]} { fail "ideal clocks: $unpropagated" }

# The budget check reads the same design and stops here.
if {[info exists flat_load_only]} return

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_clock_properties > $reports/clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "mean core_clk arrival [format %.1f [mean_clock_arrival core_clk]] ps"

# LIMITS
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [format "flat %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" \
  $run_label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary
set channel [open $reports/summary.txt w]
puts $channel $summary
close $channel

# UNTIMED OUTPUTS
# An output port that no path reaches has no slack, and would pass unseen.
set untimed {}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} continue
  set constant 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]] {
    if {[get_property $pin direction] eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} { set constant 1 }
  }
  if {$constant} continue
  lappend untimed [get_name $port]
}
if {[llength $untimed]} { fail "[llength $untimed] output ports without a timed path in $run_label at $corner: $untimed" }

# A later metal-only change may move slack by some picoseconds, so the base
# must keep a margin over zero.
if {![info exists ::env(FLAT_MARGIN)]} { fail "FLAT_MARGIN is not set" }
set margin $::env(FLAT_MARGIN)
if {$setup_wns < $margin} { fail "setup slack $setup_wns ps in $run_label at $corner, under the $margin ps margin" }
if {$hold_wns < $margin} { fail "hold slack $hold_wns ps in $run_label at $corner, under the $margin ps margin" }
puts "FLAT PASS: $run_label $corner, setup and hold at least $margin ps"
