design = "build/eco1/dcs_partition.json"

[files]
synth = "build/dcs_partition_eco1/results/1_2_yosys.v"
odb = "build/dcs_partition_eco1/results/6_final.odb"
gds = "build/dcs_partition_eco1/results/6_final.gds"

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

# METAL-ONLY CHANGE
# The change is made from spares on the final database of release 1.2, so
# every cell keeps its master and place and only signal wiring differs. It
# reroutes its nets on M1 to M4, and the layers named here must be
# unchanged: the M5 and M6 straps and the vias up to them.
[frozen]
start = "build/dcs_partition/results/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "V4", "V5"]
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
