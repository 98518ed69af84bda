# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# MODE
# scan_en has no case analysis. It falls before the capture edge and rises
# after it, so its tree to every scan flop and clock gate is timed from the
# pin, and the D checks that hold only while SE is low are made.

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN
# The scan pins, scan_en among them, run to the top's scan ports, which take
# 2.0 ns outside the block, and the spine gives up to 2.0 ns more to the
# wire, so each side has 4.0 ns. The minimum is that of the shift mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min -10 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The other ports keep their functional budgets, as in shift.
set functional_inputs [get_ports {rst_n upd0_valid upd0_data[*] upd1_valid upd1_data[*] hzn_value[*] rdq_valid rdq_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 600 $functional_inputs
set_input_delay {*}$outside -min -40 $functional_inputs
set functional_outputs [get_ports {upd_credit[*] rdr_valid rdr_data[*] cmt_pointer[*] cmt_ready reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$outside -max 600 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
