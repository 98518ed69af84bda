# SPEED GRADES
# One layout serves both grades. GRADE (an environment or Tcl variable)
# selects the row, and 850 is taken where it is unset. Periods and port
# delays in ps, each at least the grade's own limit.
set grades {
  850 {period 1176.5 lane_input 470 lane_output 590 ordering 640 axi 940}
  900 {period 1111.1 lane_input 444 lane_output 558 ordering 605 axi 888}
}
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} elseif {[info exists ::GRADE]} {
  set grade $::GRADE
} else {
  set grade 850
}
if {![dict exists $grades $grade]} {
  error "GRADE $grade is not one of [dict keys $grades]"
}
set grade_values [dict get $grades $grade]
set core_period [dict get $grade_values period]
set lane_input [dict get $grade_values lane_input]
set lane_output [dict get $grade_values lane_output]
set ordering_delay [dict get $grade_values ordering]
set axi_delay [dict get $grade_values axi]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports clk]

# AXI4-LITE CLOCK
# Generated on the divider's output buffer rather than on its flop, because a
# generated clock on a register output stops the tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_divider/u_axi_clk_buf/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: test_mode low selects the divided clock and the reset
# synchronizers' outputs instead of their bypasses.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The block's timing views are written with an ideal clock port, because
# write_timing_model would add the clock driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# UPDATE AND READ LANES
set lane_inputs [get_ports {upd0_valid upd0_data[*] upd1_valid upd1_data[*] rdq_valid rdq_data[*]}]
set_input_delay {*}$core_outside -max $lane_input $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports {upd0_ready upd1_ready rdq_ready rdr_valid rdr_data[*]}]
set_output_delay {*}$core_outside -max $lane_output $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# DIVIDER PHASE
set_input_delay {*}$core_outside -max $lane_input [get_ports div_align]
set_input_delay {*}$core_outside -min 0 [get_ports div_align]

# ORDERING UNIT
set_input_delay {*}$core_outside -max $ordering_delay [get_ports {ord_horizon[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ord_horizon[*]}]
set_output_delay {*}$core_outside -max $ordering_delay [get_ports {ord_committed[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ord_committed[*]}]

# AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
  axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN
# Scan data does not move while scan_en is low. The ports keep the lane
# budgets, so that their wires to the chains stay timed within one core cycle.
set_input_delay {*}$core_outside -max $lane_input [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $lane_output [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and rst_axi_n are asynchronous, and each enters a two-stage
# synchronizer in its own domain. The wire from the pin is bounded to one core
# cycle, so that a change reaches the first stage within one clock wherever
# it is placed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
# Any arrival time is safe at a synchronizer, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
