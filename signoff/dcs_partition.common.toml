design = "designs/dcs_partition.json"

[files]
synth = "build/dcs_partition/results/1_2_yosys.v"
odb = "build/dcs_partition/results/6_final.odb"
gds = "build/dcs_partition/results/6_final.gds"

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
# the first entry that matches a port binds, and they are the same at both
# grades.
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [-0.010, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
