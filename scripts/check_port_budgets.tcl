set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set input_budget $::env(FLAT_BUDGET_INPUT)
set input_hold_budget $::env(FLAT_BUDGET_INPUT_MIN)
set output_budget $::env(FLAT_BUDGET_OUTPUT)
set budget_margin $::env(FLAT_BUDGET_MARGIN)
set pin_patterns $::env(FLAT_BUDGET_PINS)
set skip_patterns $::env(FLAT_BUDGET_SKIP)
set row_patterns [expr {[info exists ::env(FLAT_BUDGET_ROWS)] ? $::env(FLAT_BUDGET_ROWS) : {}}]
set period [get_property [get_clocks core_clk] period]

proc pin_time {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  return $values
}

# MEAN CLOCK ARRIVAL
# As in the partition SDC, the mean is taken over every register of the
# instance, midway between the early and late rising edge.
set register_pins [all_registers -clock_pins]
set reports_channel [open $reports/budgets.rpt w]
set misses 0
set total_counted 0

foreach partition $partitions {
  set latencies {}
  foreach clock_pin $register_pins {
    if {![string match $partition/* [get_full_name $clock_pin]]} continue
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    # A register that the mode's clock does not reach has no arrival.
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {![llength $latencies]} { fail "no registers in $partition" }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  # PIN MARGINS
  # Input arrivals are read at the first cell inside the partition and output
  # required times at the partition's own driver, so the partition's wire to
  # the pin is counted against the top.
  set worst [dict create input_max {1e9 {}} output_max {1e9 {}} input_min {1e9 {}} output_min {1e9 {}}]
  set unloaded {}
  set constant {}
  set untimed {}
  set counted 0
  foreach pin [get_pins $partition/*] {
    set name [get_full_name $pin]
    if {$name eq "$partition/clk"} continue
    set port [file tail $name]
    set selected 0
    foreach pattern $pin_patterns { if {[string match $pattern $port]} { set selected 1 } }
    foreach pattern $skip_patterns { if {[string match $pattern $port]} { set selected 0 } }
    if {!$selected} continue
    set inner [get_nets -quiet $name]
    set direction [get_property $pin direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {[get_property $leaf is_hierarchical]} continue
      if {$direction eq "input" && [get_property $leaf direction] eq "input"} { lappend leaves $leaf }
      if {$direction eq "output" && [get_property $leaf direction] eq "output"} { lappend leaves $leaf }
    }
    if {![llength $leaves]} { lappend unloaded [file tail $name]; continue }
    set margins {}
    foreach leaf $leaves {
      if {$direction eq "input"} {
        set late [pin_time $leaf arrival_max]
        set early [pin_time $leaf arrival_min]
        if {![llength $late] || ![llength $early]} continue
        lappend margins input_max [expr {$input_budget - ([tcl::mathfunc::max {*}$late] - $mean)}]
        lappend margins input_min [expr {[tcl::mathfunc::min {*}$early] - $mean - $input_hold_budget}]
      } else {
        set required_late {}
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_max_$edge]
          set slack [get_property $leaf slack_max_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend required_late [expr {$arrival + $slack}] }
        }
        set required_early {}
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_min_$edge]
          set slack [get_property $leaf slack_min_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend required_early [expr {$arrival - $slack}] }
        }
        if {![llength $required_late] || ![llength $required_early]} continue
        set top_late [expr {$mean + $period - $setup_uncertainty - [tcl::mathfunc::min {*}$required_late]}]
        set top_early [expr {[tcl::mathfunc::max {*}$required_early] - $hold_uncertainty - $mean}]
        lappend margins output_max [expr {$output_budget - $top_late}]
        lappend margins output_min [expr {0 - $top_early}]
      }
    }
    if {![llength $margins]} {
      set values {}
      foreach leaf $leaves { lappend values [sta::pin_sim_logic_value $leaf] }
      if {[lsort -unique $values] in {0 1}} { lappend constant [file tail $name] } else { lappend untimed [file tail $name] }
      continue
    }
    incr counted
    set row [format "budget %s %s %s" $name $run_label $corner]
    foreach {kind margin} $margins {
      puts $reports_channel [format "%-40s %-10s %8.1f" $name $kind $margin]
      if {$margin < [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $margin $name] }
      if {$margin < $budget_margin} { incr misses }
      append row [format ", %s %.1f ps" $kind $margin]
    }
    foreach pattern $row_patterns {
      if {[string match $pattern $port]} { puts $row }
    }
  }

  set line [format "budget %s %s %s mean clock %.1f ps, %d pins timed" $partition $run_label $corner $mean $counted]
  foreach kind {input_max output_max input_min output_min} {
    lassign [dict get $worst $kind] margin name
    append line [format ", %s %.1f ps (%s)" $kind $margin [file tail $name]]
  }
  puts $line
  puts $reports_channel $line
  foreach {label pins} [list "without a load inside" $unloaded "held constant" $constant "not timed" $untimed] {
    if {![llength $pins]} continue
    puts "budget $partition pins $label: [join $pins]"
    puts $reports_channel "pins $label: [join $pins]"
  }
  incr misses [llength $untimed]
  incr total_counted $counted
}
close $reports_channel

set budgets "input $input_hold_budget to $input_budget ps, output 0 to $output_budget ps, $budget_margin ps over each"
if {!$total_counted} { fail "no pin timed in $run_label at $corner" }
if {$misses} { fail "$misses pin budgets missed in $run_label at $corner ($budgets)" }
puts "BUDGET PASS: $run_label $corner, $budgets"
