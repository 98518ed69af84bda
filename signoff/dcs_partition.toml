include = "signoff/dcs_partition.limits.toml"
design = "designs/dcs_partition.json"

[files]
synth = "build/dcs_partition/results/1_2_yosys.v"
odb = "build/dcs_partition/results/6_final.odb"
gds = "build/dcs_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcs_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcs_partition.shift.sdc"]

# Chains are stitched after global placement, so the netlist drives the scan
# outputs that the RTL ties low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# The partition's own budgets, from the distances between its pins and the
# spine registers in the top floorplan. Scan ports in shift come first, since
# the first entry that matches a port binds.
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [-0.010, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The scan ports come from the top's test ports, not from spine registers,
# so they keep a minimum of 0 in func.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [-0.040, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
