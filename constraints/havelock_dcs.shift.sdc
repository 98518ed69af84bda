# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: test_mode high makes axi_clk equal to clk and passes the reset
# pins through their synchronizers, so core_clk is the only clock.
set_case_analysis 1 [get_ports test_mode]
# Scan enable has no case analysis. The tester holds it high through the
# shift and drops it for the capture edge, so this mode times both, the
# scan enable tree to every SE pin included.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# TESTER-DRIVEN FUNCTIONAL PORTS
# The tester drives and strobes every other pin at the shift clock with the
# scan ports' timing. The reset pins are synchronous here because the
# synchronizers are bypassed.
set tester_inputs [get_ports {rst_n rst_axi_n div_align upd0_valid upd0_data[*] upd1_valid upd1_data[*]
  rdq_valid rdq_data[*] ord_horizon[*] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

set tester_outputs [get_ports {upd0_ready upd1_ready rdq_ready rdr_valid rdr_data[*] ord_committed[*]
  axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
