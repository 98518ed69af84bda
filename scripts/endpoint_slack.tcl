source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "SLACK FAIL: $message"
  exit 1
}

foreach name {SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_OUT GRADE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $::env(SLACK_ODB) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file readable $file]} { fail "missing input $file" }
}

# LAYOUT AND CONSTRAINTS
# The mode's sign-off constraints at one corner, with the extracted
# parasitics of the final database.
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

# CHANGED LOGIC
# Endpoints in the fanout of a changed net are the change's own. Every other
# endpoint is untouched, and its slack is compared with the base's.
set touched [dict create]
if {[info exists ::env(SLACK_CHANGED)] && $::env(SLACK_CHANGED) ne ""} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name [split [string trim [read [open $::env(SLACK_CHANGED)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "changed net $name is not in the database" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} { fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        lappend drivers $pin
      }
    }
  }
  # Output pins of a changed partition whose arcs the change reaches drive
  # changed paths at the top too.
  if {[info exists ::env(SLACK_CHANGED_PORTS)] && $::env(SLACK_CHANGED_PORTS) ne ""} {
    set ports [split [string trim [read [open $::env(SLACK_CHANGED_PORTS)]]] \n]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach port $ports {
        set pin [get_pins -quiet [$inst getName]/$port]
        if {$pin eq ""} { fail "no pin $port on [$inst getName]" }
        lappend drivers $pin
      }
    }
  }
  foreach pin [get_fanout -from [concat {*}$drivers] -endpoints_only -flat] {
    dict set touched [get_full_name $pin] 1
  }
  puts "slack: [llength $drivers] changed drivers, [dict size $touched] endpoints in their fanout"
}

# SLACK BY ENDPOINT
set slacks [dict create]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $slacks $pin $side] || $slack < [dict get $slacks $pin $side]} {
      dict set slacks $pin $side $slack
    }
  }
}
if {![dict size $slacks]} { fail "no timed endpoint" }

set channel [open $::env(SLACK_OUT) w]
puts $channel "endpoint\tsetup_ps\thold_ps\tchanged"
foreach pin [lsort [dict keys $slacks]] {
  set setup [expr {[dict exists $slacks $pin max] ? [format %.1f [dict get $slacks $pin max]] : ""}]
  set hold [expr {[dict exists $slacks $pin min] ? [format %.1f [dict get $slacks $pin min]] : ""}]
  puts $channel "$pin\t$setup\t$hold\t[dict exists $touched $pin]"
}
close $channel
puts "slack: [dict size $slacks] endpoints written to $::env(SLACK_OUT)"
