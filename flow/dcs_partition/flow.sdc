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
# get hold repair. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
