# The detailed router takes cells and nets in database order, and that order
# follows which freed identifiers earlier repairs happened to reuse, which
# differed between hosts for the same layout (run R1). The database is
# therefore read back from its own DEF, which lists objects by name, before
# the router sees it. What DEF does not carry is listed and set again:
# dont_touch flags, the core area (DEF gives only the rows, which span the
# spine alone), the routing layers, the supply connection rules that later
# stages apply to new cells, the block's properties and locked placements.
# Run Y4 lost the layers and the rules, and routed 12 nets on M8 and left
# every fill cell off the supply nets.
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
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      puts $out [list locked [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $out [list net [$net getName]]
    }
  }
  set core [$block getCoreArea]
  puts $out [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  puts $out [list layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  foreach rule [$block getGlobalConnects] {
    if {[$rule getRegion] ne "NULL"} {
      utl::error FLW 997 "Reload: a supply connection rule of [[$rule getNet] getName] has a region."
    }
    puts $out [list connect [[$rule getNet] getName] [[$rule getNet] getSigType] [$rule getInstPattern] [$rule getPinPattern]]
  }
  foreach property [odb::dbProperty_getProperties $block] {
    set name [$property getName]
    foreach kind {Bool Int Double String} {
      set typed [odb::db${kind}Property_find $block $name]
      if {$typed ne "NULL"} {
        puts $out [list property $kind $name [$typed getValue]]
        break
      }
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
  set kind [lindex $line 0]
  switch $kind {
    connect {
      lassign $line kind net type instances pins
      add_global_connection -net $net -inst_pattern $instances -pin_pattern $pins \
        [expr {$type eq "GROUND" ? "-ground" : "-power"}]
    }
    core {
      $block setCoreArea [odb::new_Rect {*}[lrange $line 1 4]]
    }
    layers {
      lassign $line kind signal_min signal_max clock_min clock_max
      $block setMinRoutingLayer $signal_min
      $block setMaxRoutingLayer $signal_max
      $block setMinLayerForClock $clock_min
      $block setMaxLayerForClock $clock_max
    }
    property {
      lassign $line kind type name value
      odb::db${type}Property_create $block $name $value
    }
    default {
      set name [lindex $line 1]
      if {$kind eq "net"} {
        set object [$block findNet $name]
      } else {
        set object [$block findInst $name]
      }
      if {$object eq "NULL"} {
        utl::error FLW 991 "Reload: $kind $name is missing after reading the DEF."
      }
      if {$kind eq "locked"} {
        $object setPlacementStatus LOCKED
      } else {
        $object setDoNotTouch 1
      }
    }
  }
  incr count
}
close $in

write_db $database
utl::info FLW 992 "Reload: $stage read back with [llength [$block getInsts]] cells, [llength [$block getNets]] nets and $count items that DEF does not carry."
