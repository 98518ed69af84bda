set block [ord::get_db_block]

# GLOBAL CONNECTIONS
# Cells added since the grid was built get their supplies here.
global_connect

# SUPPLY PINS
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      utl::warn FLW 941 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      incr faults
    }
  }
}

# SUPPLY NETS
# The cells are traced to the rails only once they are legally placed.
# Before that, the grid and the macros are traced.
set trace_cells [expr {[info exists ::supply_trace_cells] && $::supply_trace_cells}]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr nets
  if {![llength [$net getBTerms]]} {
    utl::warn FLW 942 "Supply net [$net getName] has no block pin."
    incr faults
  }
  if {$trace_cells} {
    set status [catch {check_power_grid -net [$net getName]} message]
  } else {
    set status [catch {check_power_grid -net [$net getName] -floorplanning} message]
  }
  if {$status} {
    utl::warn FLW 943 "Supply net [$net getName]: $message"
    incr faults
  }
}
if {$nets < 2} {
  utl::warn FLW 944 "Only $nets supply nets."
  incr faults
}

if {$faults} {
  utl::error FLW 945 "Supply check: $faults faults."
}
utl::info FLW 946 "Supply check: $nets supply nets connected."
