include = "signoff/havelock_dcs.limits.toml"
design = "design.json"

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
