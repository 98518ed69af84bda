#!/usr/bin/env tclsh

set package_file [expr {$argc > 0 ? [lindex $argv 0] : "rtl/dcs_pkg.sv"}]
set order_file [expr {$argc > 1 ? [lindex $argv 1] : "flow/pin_order/south_edge.order"}]

# PACKAGE WIDTHS
set width [dict create]
set handle [open $package_file]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);} $line -> name value]} continue
  set value [regsub -all {\m([A-Z_][A-Z0-9_]*)\M} $value {[dict get $width \1]}]
  dict set width $name [expr [subst $value]]
}
close $handle

# HANDSHAKES, WEST TO EAST
# div_align has the timing of a lane input, so it stands with the lanes at the
# west end, ahead of the handshakes.
set pins {div_align upd0_valid upd0_ready upd1_valid upd1_ready rdq_valid rdq_ready rdr_valid}

# BUSES INTERLEAVED BY BIT
set buses [list \
  upd0_data [dict get $width UPD_W] \
  upd1_data [dict get $width UPD_W] \
  rdq_data [dict get $width RDQ_W] \
  rdr_data [dict get $width RDR_W] \
  ord_horizon [dict get $width SEQ_W] \
  ord_committed [dict get $width SEQ_W]]
set widest [tcl::mathfunc::max {*}[dict values $buses]]
for {set bit 0} {$bit < $widest} {incr bit} {
  dict for {bus bits} $buses {
    if {$bit < $bits} {
      lappend pins "$bus\[$bit\]"
    }
  }
}

set handle [open $order_file w]
puts $handle [join $pins "\n"]
close $handle
puts "[llength $pins] pins written to $order_file"
