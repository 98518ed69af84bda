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
# Scan enable has no case analysis. The tester holds it high through the
# shift and drops it for the capture edge, so this mode times both, the
# scan enable tree to every SE pin included.

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN
# The scan pins run to the top's scan ports, which take 2.0 ns outside the
# block, and the spine gives up to 2.0 ns more to the wire, so each side
# has 4.0 ns. A scan input may change 10 ps before the mean clock arrival,
# because the top's scan ports count from the spine's registers, which run
# ahead of the partition's (0.2 ps before it at FF, run F4). The scan enable
# comes the same way.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min -10 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The other ports keep their functional budgets, so that hold is checked at
# every pin in this mode too.
set functional_inputs [get_ports {rst_n upd0_valid upd0_data[*] upd1_valid upd1_data[*] hzn_value[*] rdq_valid rdq_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 600 $functional_inputs
set_input_delay {*}$outside -min -40 $functional_inputs
set functional_outputs [get_ports {upd_credit[*] rdr_valid rdr_data[*] cmt_pointer[*] cmt_ready reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$outside -max 600 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
