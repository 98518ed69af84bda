# The detailed router takes cells and nets in database order, and that order
# follows which freed identifiers earlier repairs happened to reuse, which
# differed between hosts for the same layout (run R1). The database is
# therefore read back from its own DEF, which lists objects by name, before
# the router sees it. Cells and nets flagged dont_touch are flagged again,
# since DEF has no such field.
set stage $::env(RELOAD_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
set def $::env(RESULTS_DIR)/$stage.reload.def
set guides $::env(RESULTS_DIR)/$stage.reload.guide
set kept $::env(RESULTS_DIR)/$stage.reload.keep

if {$::env(RELOAD_PHASE) eq "write"} {
  read_db $database
  set block [ord::get_db_block]
  write_def $def
  write_guides $guides
  set out [open $kept w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $out [list inst [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $out [list net [$net getName]]
    }
  }
  close $out
  utl::info FLW 990 "Reload: wrote $stage as DEF with [llength [$block getInsts]] cells and [llength [$block getNets]] nets."
  exit
}

# READ BACK IN NAME ORDER
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def
read_guides $guides
set block [ord::get_db_block]

source $::env(SHARED_SCRIPTS)/sort_net_pins.tcl

set count 0
set in [open $kept]
foreach line [split [string trim [read $in]] \n] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    utl::error FLW 991 "Reload: $kind $name is missing after reading the DEF."
  }
  $object setDoNotTouch 1
  incr count
}
close $in

write_db $database
utl::info FLW 992 "Reload: $stage read back with [llength [$block getInsts]] cells, [llength [$block getNets]] nets and $count dont_touch flags."
