# SPEED GRADES
# One layout serves both grades. GRADE (an environment or Tcl variable)
# selects the row, and 850 is taken where it is unset. Periods and port
# budgets in ps.
set grades {
  850 {period 1176.5 input_budget 600 output_budget 600}
  900 {period 1111.1 input_budget 576 output_budget 576}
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

# CORE CLOCK
create_clock -name core_clk -period [dict get $grade_values period] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has a typical view only, which is used at every corner,
# so its arcs carry 10% each way. Its setup and hold checks are made 10%
# longer at both ends, since a shorter hold check would help.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The partition's timing views are written with an ideal clock port, because
# write_timing_model would add the clock driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# MODE
# Scan enable is low in functional operation. Shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [dict get $grade_values input_budget]
set output_budget [dict get $grade_values output_budget]
# An input may change up to 40 ps before the mean clock arrival. The spine's
# registers are balanced to the partition's mean insertion delay, and early
# derating and the spine's own skew put their launch up to 22 ps ahead of it
# at FF (run F1).
set input_hold_budget -40

# UPDATE LANES
set update_inputs [get_ports {upd0_valid upd0_data[*] upd1_valid upd1_data[*] hzn_value[*]}]
set_input_delay {*}$outside -max $input_budget $update_inputs
set_input_delay {*}$outside -min $input_hold_budget $update_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {upd_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_credit[*]}]

# READS
set read_inputs [get_ports {rdq_valid rdq_data[*]}]
set_input_delay {*}$outside -max $input_budget $read_inputs
set_input_delay {*}$outside -min $input_hold_budget $read_inputs
set read_outputs [get_ports {rdr_valid rdr_data[*]}]
set_output_delay {*}$outside -max $output_budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# COMMITTED POINTER
set pointer_outputs [get_ports {cmt_pointer[*] cmt_ready}]
set_output_delay {*}$outside -max $output_budget $pointer_outputs
set_output_delay {*}$outside -min 0 $pointer_outputs

# REGISTER BUS
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $input_budget $register_inputs
set_input_delay {*}$outside -min $input_hold_budget $register_inputs
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$outside -max $output_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# RESET
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold_budget [get_ports rst_n]

# SCAN
# The scan ports come from the top's test ports, not from spine registers,
# and the tester holds scan_en through capture, so their minimum stays 0.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
