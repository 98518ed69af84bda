include = "signoff/havelock_dcs.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
