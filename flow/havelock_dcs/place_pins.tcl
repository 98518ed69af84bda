set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre [expr {$die_width / 2.0}]

# Neighbouring pins alternate between M5 and M7, 0.096 um apart, so that each
# layer carries a pin on every fourth M5 or third M7 track.
set pin_pitch 0.096

# An M5 pin stays this far from the M5 straps, which end next to it at the
# die edge, for the end-of-line and spacing rules. The M7 pins routed clean
# beside the M7 straps (run top-7).
set ::strap_clearance 0.1

# The x of each slot of a row from first_x, in steps of pin_pitch, skipping
# the M5 slots that a strap is near. The grid's offset is the first strap's
# centre. Neighbours alternate layers.
proc pin_slots {count first_x pin_pitch} {
  set clearance $::strap_clearance
  lassign $::env(TOP_M5_STRAPS) offset width spacing pitch
  set slots {}
  set x $first_x
  while {[llength $slots] < $count} {
    set layer [lindex {M5 M7} [expr {[llength $slots] % 2}]]
    set phase [expr {fmod($x - $offset + $width / 2.0 + $clearance + $pitch, $pitch)}]
    if {$layer eq "M5" && $phase < 2 * $width + $spacing + 2 * $clearance} {
      set x [expr {$x + $pin_pitch}]
      continue
    }
    lappend slots [list $layer $x]
    set x [expr {$x + $pin_pitch}]
  }
  return $slots
}

# The first x that puts a row's middle (or its last pin) at anchor_x, found
# again after each shift because the skipped slots move with the row.
proc row_start {count pin_pitch anchor_x part} {
  set first [expr {$anchor_x - ($part eq "middle" ? ($count - 1) / 2.0 : $count - 1) * $pin_pitch}]
  for {set round 0} {$round < 4} {incr round} {
    set slots [pin_slots $count $first $pin_pitch]
    set last [lindex $slots end 1]
    set point [expr {$part eq "middle" ? ([lindex $slots 0 1] + $last) / 2.0 : $last}]
    set first [expr {$first + $anchor_x - $point}]
  }
  return $first
}

proc place_pin_row {names first_x y pin_pitch} {
  set track_offset {M5 0.012 M7 0.016}
  set track_pitch {M5 0.048 M7 0.064}
  set pin_width {M5 0.024 M7 0.032}
  foreach name $names slot [pin_slots [llength $names] $first_x $pin_pitch] {
    lassign $slot layer x
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $pin_width $layer] 0.192] -force_to_die_boundary
  }
}

proc bus_bits {base} {
  set bits {}
  foreach port [get_ports -quiet "$base $base\\\[*\\\]"] {
    lappend bits [get_full_name $port]
  }
  if {![llength $bits]} {
    utl::error FLW 931 "Top pins: no port $base."
  }
  return [lsort -dictionary $bits]
}

# SOUTH EDGE, COMMITTED ORDER
# The row is centred on the spine's foot, west to east as in the file.
set south {}
set handle [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $handle] "\n"] {
  # The first line names the file's generator.
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend south $line
  }
}
close $handle
place_pin_row $south [row_start [llength $south] $pin_pitch $centre middle] 0 $pin_pitch

# NORTH EDGE
# AXI4-Lite lies west of the clock pin, next to the divider and the slave,
# and the reset, test and scan pins east of it.
set axi {}
foreach base {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
              axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
              axi_rvalid axi_rready axi_rdata axi_rresp} {
  lappend axi {*}[bus_bits $base]
}
set control {}
foreach base {rst_n rst_axi_n test_mode scan_en scan_in scan_out} {
  lappend control {*}[bus_bits $base]
}
place_pin_row $axi [row_start [llength $axi] $pin_pitch [expr {$centre - $pin_pitch}] last] $die_height $pin_pitch
place_pin -pin_name clk -layer M7 -location [list [expr {0.016 + round(($centre - 0.016) / 0.064) * 0.064}] $die_height] \
  -pin_size {0.032 0.192} -force_to_die_boundary
place_pin_row $control [expr {$centre + $pin_pitch}] $die_height $pin_pitch

# COMPLETENESS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 932 "Top pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
