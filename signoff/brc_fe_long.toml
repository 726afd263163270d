# Jetty-BRC long-delay derivative, front-end partition (brc_fe_long), base grade: 1.06 GHz core clock
include = ["signoff/brc_fe_long.limits.toml", "signoff/brc_fe_long.common.toml"]

# The core period comes from the mode's CORE_PERIOD_PS (see the SDC).
[[mode]]
name = "func"
sdc = ["constraints/brc_fe_long_func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/brc_fe_long_shift.sdc"]

# Port budgets of a partition: every port has its register within a fifth
# of the period, and the top's wires and the other partition take the rest.
# Where the top's final layout delivers a later minimum or an earlier
# maximum, the budget is that arrival with 15 ps to spare.

# band inputs, from the top's band pins
[[timing.port]]
name = ["band_a_*", "band_b_*"]
modes = ["func"]
input_ns = [0.0, 0.407]

# control and configuration, from the top's registers
[[timing.port]]
name = ["rst_n", "accept", "cfg_*"]
modes = ["func"]
input_ns = [0.024, 0.754]

[[timing.port]]
name = ["rst_n", "accept", "cfg_*"]
modes = ["shift"]
input_ns = [0.024, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the workload, with the testbench's core clock at the grade's period
[power]
workload = "test=workload +period_ns=0.943"
