include = ["signoff/dcs_partition_eco1.limits.toml", "signoff/dcs_partition_eco1.common.toml"]

# The grade's row of the constraints' table.
[[mode]]
name = "func"
sdc = ["constraints/dcs_partition.func.sdc"]
vars = { GRADE = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/dcs_partition.shift.sdc"]
vars = { GRADE = "850" }

# FUNCTIONAL PORT BUDGETS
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
