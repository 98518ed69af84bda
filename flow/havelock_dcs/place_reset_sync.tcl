# CORE RESET SYNCHRONIZER
# The synchronized core reset gates every lane's ready and valid output in
# the same cycle, and those outputs have 586 ps after the clock. From the
# north end of the spine, its 230 um wire was the top's worst path, and its
# slack moved by 22 ps with the route between hosts (runs M3 and R1). The
# two stages and the bypass mux are therefore held at the foot of the spine,
# by the lane pins, while the placer builds the reset's buffer tree from
# there, and released for legalization afterwards. The rst_n wire then
# crosses the spine instead, where it has a whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set xs {}
set ys {}
foreach name $::env(CORE_RESET_PORTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 993 "Reset placement: no port $name."
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [$box yMin]
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] + round($::env(CORE_RESET_OFFSET) * $dbu)}]

set moved {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/stage* [string map {\\ {}} [$inst getName]]]} {
    lappend moved $inst
  }
}
if {[llength $moved] != 2} {
  utl::error FLW 994 "Reset placement: found [llength $moved] synchronizer stages, not 2."
}

# The bypass mux is the one load of the second stage.
foreach inst $moved {
  set output [$inst findITerm QN]
  if {[string match *stage2* [$inst getName]]} {
    set loads [lmap iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {$iterm getInst} else continue
    }]
  }
}
if {[llength $loads] != 1} {
  utl::error FLW 995 "Reset placement: the second stage drives [llength $loads] cells, not the bypass mux alone."
}
lappend moved {*}$loads

foreach inst $moved {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set ::reset_sync_cells $moved
utl::info FLW 996 [format "Reset placement: %s at (%.2f, %.2f) um." \
  [join [lmap inst $moved {string map {\\ {}} [$inst getName]}] ", "] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
