# DEF keeps each net's pins in the order in which they were connected, which
# follows the identifiers that repairs reused. Every net's pins are connected
# again sorted by cell and pin name, with dont_touch lifted meanwhile.
set block [ord::get_db_block]
set held [concat \
  [lmap inst [$block getInsts] {if {[$inst isDoNotTouch]} {set inst} else continue}] \
  [lmap net [$block getNets] {if {[$net isDoNotTouch]} {set net} else continue}]]
foreach object $held {
  $object setDoNotTouch 0
}

foreach net [$block getNets] {
  set pins [lsort -index 0 [lmap iterm [$net getITerms] {
    list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }]]
  foreach pin $pins {
    [lindex $pin 1] disconnect
  }
  foreach pin $pins {
    [lindex $pin 1] connect $net
  }
}

foreach object $held {
  $object setDoNotTouch 1
}
