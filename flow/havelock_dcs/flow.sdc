source $::env(FUNC_SDC)

# Scan enable is left free in the flow, so that paths into the scan inputs
# and the scan enable tree itself get hold repair, as shift times them. It
# gets an input delay so that its fanout tree is built and timed, but not a lane
# input's 470 ps: with that, repair met a flow-only path to a clock gate at
# the foot of the spine by taking buffers out of the tree, and 35 scan
# enable pins came out over the slew limit (run Z1).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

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

# PARTITION PORT BUDGETS AS HOLD TARGETS
# The port budgets judge each partition input by its arrival at the pin,
# which only the top's wire sets, and each output as if it changed at the
# partitions' mean clock arrival. Both become hold checks here, against a
# spine register that the tree balance puts at that mean. A pin repaired to
# the flow's hold margin then stands 20 ps over its budget minimum (-40 ps
# functional, -10 ps scan, 0 at outputs): 10 ps for a later change and 10 ps
# for routing and extraction. The 8 ps are the hold uncertainty.
if {[info exists ::partition_mean_pin]} {
  set partition_mean [list -clock core_clk -reference_pin [get_pins $::partition_mean_pin]]
  set target_margin 20
  set repair_margin $::env(HOLD_SLACK_MARGIN)
  set functional_pins [get_pins -of_objects [get_cells u_part_*] -filter "direction == input"]
  set scan_pins [get_pins {u_part_*/scan_in[*] u_part_*/scan_en}]
  set functional_pins [lmap pin $functional_pins {
    if {[get_name $pin] in {clk scan_en} || [string match scan_in* [get_name $pin]]} continue
    set pin
  }]
  set_output_delay {*}$partition_mean -min [expr {8 + 40 + $repair_margin - $target_margin}] -add_delay $functional_pins
  set_output_delay {*}$partition_mean -min [expr {8 + 10 + $repair_margin - $target_margin}] -add_delay $scan_pins
  set_input_delay {*}$partition_mean -min [expr {8 + $repair_margin - $target_margin}] \
    [get_pins -of_objects [get_cells u_part_*] -filter "direction == output"]
}
