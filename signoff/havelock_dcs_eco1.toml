include = ["signoff/havelock_dcs_eco1.limits.toml", "signoff/havelock_dcs_eco1.common.toml"]

# The partition's sign-off at the same grade.
[vars]
partition_report = "build/signoff/dcs_partition_eco1/report.json"

# The grade's row of the constraints' table.
[[mode]]
name = "func"
sdc = ["constraints/havelock_dcs.func.sdc"]
vars = { GRADE = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/havelock_dcs.shift.sdc"]
vars = { GRADE = "850" }

# PORTS OUTSIDE THE LOCKED BUDGETS
# The divider phase input and, in func, the scan ports have lane timing.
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
