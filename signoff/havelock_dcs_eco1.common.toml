design = "build/eco1/havelock_dcs.json"
# Four partitions' views and 120,000 cells of the flat netlist take the
# tools longer than a block's default time-outs.
patience = 3

# The partition's typical view can be pointed elsewhere with -D.
[vars]
partition_typical = "build/dcs_partition_eco1/results/dcs_partition_typical.lib"

[files]
synth = "build/havelock_dcs_eco1/results/1_2_yosys.v"
odb = "build/havelock_dcs_eco1/results/6_final.odb"
gds = "build/havelock_dcs_eco1/results/6_final.gds"

# SUPPLY
# The top is fed at the chip's bump sites, not at the grid's pins on the die
# edge. Written by scripts/bump_sources.py.
[power]
sources.VDD = [
  ["M9", 17.5, 17.0], ["M9", 17.5, 25.0], ["M9", 17.5, 33.0], ["M9", 27.5, 17.0], ["M9", 27.5, 25.0], ["M9", 27.5, 33.0],  # bump (25, 25)
  ["M9", 67.5, 17.0], ["M9", 67.5, 25.0], ["M9", 67.5, 33.0], ["M9", 77.5, 17.0], ["M9", 77.5, 25.0], ["M9", 77.5, 33.0],  # bump (75, 25)
  ["M9", 117.5, 17.0], ["M9", 117.5, 25.0], ["M9", 117.5, 33.0], ["M9", 127.5, 17.0], ["M9", 127.5, 25.0], ["M9", 127.5, 33.0],  # bump (125, 25)
  ["M9", 167.5, 17.0], ["M9", 167.5, 25.0], ["M9", 167.5, 33.0], ["M9", 177.5, 17.0], ["M9", 177.5, 25.0], ["M9", 177.5, 33.0],  # bump (175, 25)
  ["M9", 17.5, 67.0], ["M9", 17.5, 75.0], ["M9", 17.5, 83.0], ["M9", 27.5, 67.0], ["M9", 27.5, 75.0], ["M9", 27.5, 83.0],  # bump (25, 75)
  ["M9", 67.5, 67.0], ["M9", 67.5, 75.0], ["M9", 67.5, 83.0], ["M9", 77.5, 67.0], ["M9", 77.5, 75.0], ["M9", 77.5, 83.0],  # bump (75, 75)
  ["M9", 117.5, 67.0], ["M9", 117.5, 75.0], ["M9", 117.5, 83.0], ["M9", 127.5, 67.0], ["M9", 127.5, 75.0], ["M9", 127.5, 83.0],  # bump (125, 75)
  ["M9", 167.5, 67.0], ["M9", 167.5, 75.0], ["M9", 167.5, 83.0], ["M9", 177.5, 67.0], ["M9", 177.5, 75.0], ["M9", 177.5, 83.0],  # bump (175, 75)
  ["M9", 17.5, 117.0], ["M9", 17.5, 125.0], ["M9", 17.5, 133.0], ["M9", 27.5, 117.0], ["M9", 27.5, 125.0], ["M9", 27.5, 133.0],  # bump (25, 125)
  ["M9", 67.5, 117.0], ["M9", 67.5, 125.0], ["M9", 67.5, 133.0], ["M9", 77.5, 117.0], ["M9", 77.5, 125.0], ["M9", 77.5, 133.0],  # bump (75, 125)
  ["M9", 117.5, 117.0], ["M9", 117.5, 125.0], ["M9", 117.5, 133.0], ["M9", 127.5, 117.0], ["M9", 127.5, 125.0], ["M9", 127.5, 133.0],  # bump (125, 125)
  ["M9", 167.5, 117.0], ["M9", 167.5, 125.0], ["M9", 167.5, 133.0], ["M9", 177.5, 117.0], ["M9", 177.5, 125.0], ["M9", 177.5, 133.0],  # bump (175, 125)
  ["M9", 17.5, 167.0], ["M9", 17.5, 175.0], ["M9", 17.5, 183.0], ["M9", 27.5, 167.0], ["M9", 27.5, 175.0], ["M9", 27.5, 183.0],  # bump (25, 175)
  ["M9", 67.5, 167.0], ["M9", 67.5, 175.0], ["M9", 67.5, 183.0], ["M9", 77.5, 167.0], ["M9", 77.5, 175.0], ["M9", 77.5, 183.0],  # bump (75, 175)
  ["M9", 117.5, 167.0], ["M9", 117.5, 175.0], ["M9", 117.5, 183.0], ["M9", 127.5, 167.0], ["M9", 127.5, 175.0], ["M9", 127.5, 183.0],  # bump (125, 175)
  ["M9", 167.5, 167.0], ["M9", 167.5, 175.0], ["M9", 167.5, 183.0], ["M9", 177.5, 167.0], ["M9", 177.5, 175.0], ["M9", 177.5, 183.0],  # bump (175, 175)
  ["M9", 17.5, 217.0], ["M9", 17.5, 225.0], ["M9", 17.5, 228.3], ["M9", 27.5, 217.0], ["M9", 27.5, 225.0], ["M9", 27.5, 228.3],  # bump (25, 225)
  ["M9", 67.5, 217.0], ["M9", 67.5, 225.0], ["M9", 67.5, 228.3], ["M9", 77.5, 217.0], ["M9", 77.5, 225.0], ["M9", 77.5, 228.3],  # bump (75, 225)
  ["M9", 117.5, 217.0], ["M9", 117.5, 225.0], ["M9", 117.5, 228.3], ["M9", 127.5, 217.0], ["M9", 127.5, 225.0], ["M9", 127.5, 228.3],  # bump (125, 225)
  ["M9", 167.5, 217.0], ["M9", 167.5, 225.0], ["M9", 167.5, 228.3], ["M9", 177.5, 217.0], ["M9", 177.5, 225.0], ["M9", 177.5, 228.3],  # bump (175, 225)
]
sources.VSS = [
  ["M9", 2.5, 1.7], ["M9", 2.5, 8.0],  # bump (0, 0)
  ["M9", 42.5, 1.7], ["M9", 42.5, 8.0], ["M9", 52.5, 1.7], ["M9", 52.5, 8.0],  # bump (50, 0)
  ["M9", 92.5, 1.7], ["M9", 92.5, 8.0], ["M9", 102.5, 1.7], ["M9", 102.5, 8.0],  # bump (100, 0)
  ["M9", 142.5, 1.7], ["M9", 142.5, 8.0], ["M9", 152.5, 1.7], ["M9", 152.5, 8.0],  # bump (150, 0)
  ["M9", 192.5, 1.7], ["M9", 192.5, 8.0],  # bump (200, 0)
  ["M9", 2.5, 42.0], ["M9", 2.5, 50.0], ["M9", 2.5, 58.0],  # bump (0, 50)
  ["M9", 42.5, 42.0], ["M9", 42.5, 50.0], ["M9", 42.5, 58.0], ["M9", 52.5, 42.0], ["M9", 52.5, 50.0], ["M9", 52.5, 58.0],  # bump (50, 50)
  ["M9", 92.5, 42.0], ["M9", 92.5, 50.0], ["M9", 92.5, 58.0], ["M9", 102.5, 42.0], ["M9", 102.5, 50.0], ["M9", 102.5, 58.0],  # bump (100, 50)
  ["M9", 142.5, 42.0], ["M9", 142.5, 50.0], ["M9", 142.5, 58.0], ["M9", 152.5, 42.0], ["M9", 152.5, 50.0], ["M9", 152.5, 58.0],  # bump (150, 50)
  ["M9", 192.5, 42.0], ["M9", 192.5, 50.0], ["M9", 192.5, 58.0],  # bump (200, 50)
  ["M9", 2.5, 92.0], ["M9", 2.5, 100.0], ["M9", 2.5, 108.0],  # bump (0, 100)
  ["M9", 42.5, 92.0], ["M9", 42.5, 100.0], ["M9", 42.5, 108.0], ["M9", 52.5, 92.0], ["M9", 52.5, 100.0], ["M9", 52.5, 108.0],  # bump (50, 100)
  ["M9", 92.5, 92.0], ["M9", 92.5, 100.0], ["M9", 92.5, 108.0], ["M9", 102.5, 92.0], ["M9", 102.5, 100.0], ["M9", 102.5, 108.0],  # bump (100, 100)
  ["M9", 142.5, 92.0], ["M9", 142.5, 100.0], ["M9", 142.5, 108.0], ["M9", 152.5, 92.0], ["M9", 152.5, 100.0], ["M9", 152.5, 108.0],  # bump (150, 100)
  ["M9", 192.5, 92.0], ["M9", 192.5, 100.0], ["M9", 192.5, 108.0],  # bump (200, 100)
  ["M9", 2.5, 142.0], ["M9", 2.5, 150.0], ["M9", 2.5, 158.0],  # bump (0, 150)
  ["M9", 42.5, 142.0], ["M9", 42.5, 150.0], ["M9", 42.5, 158.0], ["M9", 52.5, 142.0], ["M9", 52.5, 150.0], ["M9", 52.5, 158.0],  # bump (50, 150)
  ["M9", 92.5, 142.0], ["M9", 92.5, 150.0], ["M9", 92.5, 158.0], ["M9", 102.5, 142.0], ["M9", 102.5, 150.0], ["M9", 102.5, 158.0],  # bump (100, 150)
  ["M9", 142.5, 142.0], ["M9", 142.5, 150.0], ["M9", 142.5, 158.0], ["M9", 152.5, 142.0], ["M9", 152.5, 150.0], ["M9", 152.5, 158.0],  # bump (150, 150)
  ["M9", 192.5, 142.0], ["M9", 192.5, 150.0], ["M9", 192.5, 158.0],  # bump (200, 150)
  ["M9", 2.5, 192.0], ["M9", 2.5, 200.0], ["M9", 2.5, 208.0],  # bump (0, 200)
  ["M9", 42.5, 192.0], ["M9", 42.5, 200.0], ["M9", 42.5, 208.0], ["M9", 52.5, 192.0], ["M9", 52.5, 200.0], ["M9", 52.5, 208.0],  # bump (50, 200)
  ["M9", 92.5, 192.0], ["M9", 92.5, 200.0], ["M9", 92.5, 208.0], ["M9", 102.5, 192.0], ["M9", 102.5, 200.0], ["M9", 102.5, 208.0],  # bump (100, 200)
  ["M9", 142.5, 192.0], ["M9", 142.5, 200.0], ["M9", 142.5, 208.0], ["M9", 152.5, 192.0], ["M9", 152.5, 200.0], ["M9", 152.5, 208.0],  # bump (150, 200)
  ["M9", 192.5, 192.0], ["M9", 192.5, 200.0], ["M9", 192.5, 208.0],  # bump (200, 200)
]

# SCAN
# The spine's chains are stitched after global placement, so the netlist
# drives the six scan outputs that the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the divider flop or the AXI4-Lite registers to another clock branch"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the AXI4-Lite address is a byte address of 32-bit registers, and the slave decodes bits 15 to 2"

# CLOCKS
# The divider flop is clocked from the first trunk buffer, about 320 ps
# ahead of the spine's mean, so that axi_clk reaches its registers at the
# core's latency. It still meets the div_align input budget, which counts
# from the mean, with the early capture edge.
[[timing.offset]]
name = ["u_clock_divider/phase*"]
reason = "the divider flop is clocked early on purpose, so that the divided clock's registers are balanced to the core's"

# RESETS
# Both reset pins are asynchronous in func and reach only their two-stage
# synchronizers. In shift they are tester inputs behind the bypass.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-stage synchronizer in each domain"

# SHIFT PORTS
# In shift every port is driven and strobed like the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "dcs_partition"
lef = "build/dcs_partition_eco1/results/dcs_partition.lef"
gds = "build/dcs_partition_eco1/results/6_final.gds"
lib = { slow = "build/dcs_partition_eco1/results/dcs_partition_slow.lib", typical = "$partition_typical", fast = "build/dcs_partition_eco1/results/dcs_partition_fast.lib" }
# The partition's own run at the same grade, for its power and its verdict.
report = "$partition_report"

# ECO MARGINS
# A later metal-only change reroutes its own nets and may move the slack of
# others by up to about 7 ps, so the base keeps 10 ps of setup and hold in
# every mode and corner.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# METAL-ONLY CHANGE
# The spine's change is made from spares on the final database of release
# 1.2, and the four partitions take the changed partition's views, whose
# pins and obstructions are those of release 1.2. The change routes on M1
# to M3, and the nets it reroutes ran on M4 too. The layers named here must
# be unchanged: M5 and M6, the power mesh on M7 to M9, and their vias.
[frozen]
start = "build/havelock_dcs/results/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2.1 is a metal-only change of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
