include = "signoff/havelock_dcs.limits.toml"
design = "design.json"
# Four partitions' views and 120,000 cells of the flat netlist take the
# tools longer than a block's default time-outs.
patience = 3

# The partition's typical view can be pointed elsewhere with -D.
[vars]
partition_typical = "build/dcs_partition/results/dcs_partition_typical.lib"

[files]
synth = "build/havelock_dcs/results/1_2_yosys.v"
odb = "build/havelock_dcs/results/6_final.odb"
gds = "build/havelock_dcs/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/havelock_dcs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/havelock_dcs.shift.sdc"]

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

# PORTS OUTSIDE THE LOCKED BUDGETS
# The divider phase input and, in func, the scan ports have lane timing.
# In shift every other port is driven and strobed like the scan ports.
[[timing.port]]
name = "div_align"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
lef = "build/dcs_partition/results/dcs_partition.lef"
gds = "build/dcs_partition/results/6_final.gds"
lib = { slow = "build/dcs_partition/results/dcs_partition_slow.lib", typical = "$partition_typical", fast = "build/dcs_partition/results/dcs_partition_fast.lib" }
