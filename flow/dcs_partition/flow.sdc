# STRICT OBJECT LOOKUP
# OpenSTA only warns when a name matches nothing, so the flow would go on
# with a constraint missing. While the mode's file is read, each pattern of
# a lookup without -quiet must match something, or the step stops.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::flow_lookup_$command] eq ""} {
    rename ::$command ::flow_lookup_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -hsc -of_objects}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string index $word 0] eq "-"} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::flow_lookup_COMMAND -quiet {*}$flags $pattern]]} {
            error "COMMAND $pattern matches nothing"
          }
        }
      }
      return [::flow_lookup_COMMAND {*}$args]
    }]
  }
}

source $::env(FUNC_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flow_lookup_$command ::$command
}

# Scan enable is left free in the flow, so that paths into the scan inputs
# and the scan enable tree get hold repair. Its setup counts only in shift,
# at 10 ns, so here it arrives with the clock rather than at the functional
# budget, which gave the flow alone a 38 ps miss at the clock gates' SE pins
# once the shift repair had delayed the port.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# REGISTER FILES
# At the flow's 15 ps hold margin the register files' write data came out
# 9.0 ps over hold at FF in sign-off (run M5), and 10 ps must remain for a
# later metal-only change, so their clock pins get 4 ps more hold
# uncertainty here. At 900 MHz the ring's write enable missed setup by 9.0
# ps in sign-off while the flow's global route read more than 10 ps on it
# (run P28), so the same pins get 30 ps more setup uncertainty, which makes
# repair work on the register file paths alone.
set regfiles [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set regfile_clocks [get_pins -of_objects $regfiles -filter "name == rclk || name == wclk"]
set_clock_uncertainty -hold 12 $regfile_clocks
set_clock_uncertainty -setup 65 $regfile_clocks
