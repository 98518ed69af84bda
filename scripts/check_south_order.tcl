if {[catch {
  foreach name {ORDER_ODB ORDER_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "cannot read the file that $name names"
    }
  }
  read_db $::env(ORDER_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne "havelock_dcs"} {
    error "$::env(ORDER_ODB) holds [$block getName], not havelock_dcs"
  }
  if {[info exists ::env(ORDER_CASE)] && $::env(ORDER_CASE) ne ""} {
    source $::env(ORDER_CASE)
  }

  set order {}
  set handle [open $::env(ORDER_FILE)]
  foreach line [split [read $handle] "\n"] {
    # The first line names the file's generator.
    if {[string trim $line] ne "" && [string index [string trim $line] 0] ne "#"} {
      lappend order [string trim $line]
    }
  }
  close $handle

  # SOUTH PINS
  # A pin is on the south edge when one of its shapes touches the die's
  # lower boundary. A pin with several shapes is read at its westmost one.
  set die_bottom [[$block getDieArea] yMin]
  set south {}
  foreach bterm [$block getBTerms] {
    set west ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == $die_bottom && ($west eq "" || [$box xMin] < $west)} {
          set west [$box xMin]
        }
      }
    }
    if {$west ne ""} {
      lappend south [list $west [$bterm getName]]
    }
  }
  set south [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
} message]} {
  puts "south pin order FAIL: cannot run: $message"
  exit 1
}

# COMPARISON
set mismatches 0
set length [expr {max([llength $south], [llength $order])}]
for {set i 0} {$i < $length} {incr i} {
  set placed [lindex $south $i]
  set expected [lindex $order $i]
  if {$placed ne $expected} {
    incr mismatches
    if {$mismatches <= 10} {
      puts "position [expr {$i + 1}]: [expr {$placed eq "" ? "no pin" : $placed}] on the die, [expr {$expected eq "" ? "nothing" : $expected}] in the order"
    }
  }
}
puts "[llength $south] pins on the south edge, [llength $order] in $::env(ORDER_FILE)"
puts "south pin order [expr {$mismatches ? "FAIL" : "pass"}]: $mismatches positions differ"
exit [expr {$mismatches > 0}]
