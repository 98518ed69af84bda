source $::env(FUNC_SDC)

# Scan enable is left free in the flow, so that paths into the scan inputs
# get hold repair. Sign-off holds it by case analysis in each mode. It gets
# an input delay so that its fanout tree is built and timed, but not a lane
# input's 470 ps: with that, repair met a flow-only path to a clock gate at
# the foot of the spine by taking buffers out of the tree, and 35 scan
# enable pins came out over the slew limit (run Z1).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Sign-off holds scan_en constant in both modes, so the scan enable pins
# never get a hold check there. Their hold is left out here too, so that
# repair spends no buffers on them.
set_false_path -hold -from [get_ports scan_en]

# In shift the tester drives the AXI4-Lite inputs on the core clock, while
# the AXI registers take the test clock, which runs as late as axi_clk. The
# flow times func alone, so each of these inputs gets the core clock as a
# second reference for hold, which shift needs 44 ps more of than func at SS
# (run Y1).
set_input_delay {*}$core_outside -min 0 -add_delay $axi_inputs

# Detailed routing took up to 20 ps of hold from the scan inputs' long wires
# to the partitions (run Y1: +1.5 ps at FF in sign-off), and a hold margin of
# 30 ps for the whole top ran repair out of buffers (run Y3). These inputs
# alone get 15 ps more here.
set_input_delay {*}$core_outside -min -15 [get_ports {scan_in[*]}]
