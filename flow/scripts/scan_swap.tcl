set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "Scan swap: no net $::env(SCAN_ENABLE_PORT)."
}
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP)]} {
  set skip_patterns $::env(SCAN_SKIP)
}

# FLOP LIST
# Every plain flop has a scan twin of the same drive and threshold voltage.
# Both give QN only, so a chain through them inverts at every stage.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend flops [list $inst SDF${edge}x${drive}_${suffix}]
  }
}

# SWAP
# The scan flop has extra pins, so it replaces the plain one under the same
# name. Scan inputs stay open until the chains are stitched.
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "Scan swap: no master $scan_name."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 923 "Scan swap: $swapped flops replaced by scan flops."
