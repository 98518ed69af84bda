source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS
# The views come from the functional constraints, without a driving cell on
# the clock port.
set ::timing_view 1
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
foreach clock [all_clocks] {
  puts "views: [get_name $clock] period [get_property $clock period] ps"
}
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# PHYSICAL VIEW
# Written ahead of the timing view, whose session changes the netlist.
# Every occupied layer is obstructed over the whole block. A level that
# names supply layers (VIEW_SUPPLY_LAYERS) gets its supply straps on those
# layers as its only supply pin shapes, so that the chip grid can land on
# them, and no obstruction there: nothing but the straps uses them.
proc supply_strap_pins {layers} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      error "no supply net or port $name for the view's supply pins"
    }
    # The stubs where straps meet the die edge give way to the straps.
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {[$layer getName] ni $layers} continue
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr count
      }
    }
    if {$count == 0} {
      error "no $name strap on [join $layers {, }] for the view's supply pins"
    }
    $bpin setPlacementStatus FIRM
    puts "views: $count $name strap shapes on [join $layers {, }] written as pin shapes"
  }
}

proc open_layers {lef layers} {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set obstruction 0
  set skip 0
  set removed 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set obstruction 1
    } elseif {$obstruction && $word eq "END"} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && $word eq "LAYER"} {
      set skip [expr {[lindex $line 1] in $layers}]
      if {$skip} { incr removed }
    }
    if {!$skip} { lappend out $line }
  }
  if {$removed != [llength $layers]} {
    error "expected an obstruction on each of [join $layers {, }] in $lef, found $removed"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: obstructions on [join $layers {, }] left out of $lef"
}

# The abstract does not depend on the speed grade. The sessions of a
# second grade set VIEW_ABSTRACT to 0 and leave the LEF as it is.
set write_abstract [expr {[lindex $::env(CORNERS) 0] eq "slow"}]
if {[info exists ::env(VIEW_ABSTRACT)] && !$::env(VIEW_ABSTRACT)} {
  set write_abstract 0
}
if {$write_abstract} {
  set design $::env(DESIGN_NAME)
  set lef $::env(RESULTS_DIR)/$design.lef
  set supply_layers {}
  if {[info exists ::env(VIEW_SUPPLY_LAYERS)]} {
    set supply_layers $::env(VIEW_SUPPLY_LAYERS)
  }
  if {[llength $supply_layers]} {
    supply_strap_pins $supply_layers
  }
  write_abstract_lef -bloat_occupied_layers $lef
  if {[llength $supply_layers]} {
    open_layers $lef $supply_layers
  }
}

# TIMING VIEW
# The model's arcs count from the clock port, so source latency is zero
# there. A clock divided inside the block (VIEW_DIVIDED_CLOCK: the clock,
# the cell on whose output it is defined, that output, and the clock port)
# has no port of its own, and the model writer drops every arc that it captures or launches. For the
# view, that output is cut from its net, which a new port then drives with a
# clock of its own; the divided clock's latency up to the cut, measured
# before it at a register that the clock captures, becomes that clock's
# source latency, and the arcs are then moved to the clock port. They hold
# for the clock edges at which the divided clock rises.
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set divided_port ${design}_divided_clock

proc capture_latency {endpoint} {
  set latency {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
    if {$path eq ""} { return {} }
    lappend latency [$path target_clk_delay]
  }
  return $latency
}

proc cut_divided_clock {clock cell output port} {
  set before {}
  foreach endpoint [all_registers -clock [get_clocks $clock] -data_pins] {
    set before [capture_latency $endpoint]
    if {[llength $before]} break
  }
  if {![llength $before]} {
    error "no timed register captures $clock"
  }
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $output]
  set net [$iterm getNet]
  $iterm disconnect
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType INPUT
  set period [get_property [get_clocks $clock] period]
  create_clock -name ${clock}_view -period $period [get_ports $port]
  set_propagated_clock [get_clocks ${clock}_view]
  set after [capture_latency $endpoint]
  if {![llength $after]} {
    error "[get_full_name $endpoint] is not timed from the port $port"
  }
  # Setup takes the early capture latency, hold the late one.
  set early [expr {([lindex $before 0] - [lindex $after 0]) * 1e12}]
  set late [expr {([lindex $before 1] - [lindex $after 1]) * 1e12}]
  if {$early <= 0 || $late < $early} {
    error "$clock: latency up to $cell/$output measured as $early ps early, $late ps late"
  }
  set_clock_latency -source -early $early [get_clocks ${clock}_view]
  set_clock_latency -source -late $late [get_clocks ${clock}_view]
  puts [format "views: %s latency up to %s/%s %.1f ps early, %.1f ps late (at %s)" \
    $clock $cell $output $early $late [get_full_name $endpoint]]
}

# The arcs of the divided clock's port go to the clock port, and the port
# itself leaves the model.
proc move_divided_arcs {lib port clock_port} {
  set in [open $lib]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set depth 0
  set skip 0
  set moved 0
  foreach line $lines {
    if {!$skip && [regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name eq $port} {
      set skip 1
      set depth 0
    }
    if {$skip} {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} { set skip 0 }
      continue
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name] && $name eq $port} {
      regsub {"[^"]+"} $line "\"$clock_port\"" line
      incr moved
    }
    lappend out $line
  }
  if {$moved == 0} {
    error "no arc of $port in $lib"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: $moved arcs of the divided clock moved to $clock_port"
}

set divided {}
if {[info exists ::env(VIEW_DIVIDED_CLOCK)]} {
  set divided $::env(VIEW_DIVIDED_CLOCK)
}
# A grade's view is named by VIEW_NAME (havelock_dcs_900), the design by
# default. The cell keeps the design's name.
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
set lib $::env(RESULTS_DIR)/${view_name}_$corner.lib
foreach clock [all_clocks] {
  if {[get_name $clock] ne [lindex $divided 0]} {
    set_clock_latency -source 0 $clock
  }
}
if {[llength $divided]} {
  cut_divided_clock {*}[lrange $divided 0 2] $divided_port
}
write_timing_model -library_name ${view_name}_$corner -cell_name $design $lib
if {[llength $divided]} {
  move_divided_arcs $lib $divided_port [lindex $divided 3]
}
