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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
