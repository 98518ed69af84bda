set limit 35.0

proc counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

if {[catch {
  foreach name {SLVT_PARTITION_ODB SLVT_TOP_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "cannot read the database that $name names"
    }
  }

  # DATABASES
  # The top's database holds the partitions as abstracts, so the partition's
  # own database is read beside it for their cells.
  read_db $::env(SLVT_TOP_ODB)
  set top_block [ord::get_db_block]
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(SLVT_PARTITION_ODB)
  set partition_block [[$partition_db getChip] getBlock]
  if {[$top_block getName] ne "havelock_dcs" || [$partition_block getName] ne "dcs_partition"} {
    error "the databases hold [$top_block getName] and [$partition_block getName], not havelock_dcs and dcs_partition"
  }

  if {[info exists ::env(SLVT_CASE)] && $::env(SLVT_CASE) ne ""} {
    source $::env(SLVT_CASE)
  }

  # SHARES
  set instances 0
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "dcs_partition"} {
      incr instances
    }
  }
  if {$instances != 4} {
    error "the top holds $instances partition instances, not 4"
  }
  lassign [counts $partition_block] partition_cells partition_slvt
  lassign [counts $top_block] top_cells top_slvt
  set block_cells [expr {$top_cells + $instances * $partition_cells}]
  set block_slvt [expr {$top_slvt + $instances * $partition_slvt}]
  if {!$partition_cells || !$top_cells} {
    error "no standard cells counted at one level"
  }

  set failures 0
  puts [format "%-28s %8s %8s %7s" level cells SLVT share]
  foreach {level cells slvt} [list "dcs_partition" $partition_cells $partition_slvt \
      "havelock_dcs (own cells)" $top_cells $top_slvt \
      "whole block" $block_cells $block_slvt] {
    set percent [share $slvt $cells]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-28s %8d %8d %6.2f%%  %s" $level $cells $slvt $percent $verdict]
  }
} message]} {
  puts "SLVT share FAIL: cannot run: $message"
  exit 1
}

puts "SLVT share [expr {$failures ? "FAIL" : "pass"}]: at most $limit% at each level and over the block, $failures over"
exit [expr {$failures > 0}]
