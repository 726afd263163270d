# Jetty-BRC long-delay derivative, top level (brc_long), base grade: 1.06 GHz core clock
include = ["signoff/brc_long.limits.toml", "signoff/brc_long_power.toml", "signoff/brc_long.common.toml"]

# The partitions' views for the top, as the flow writes them (one set serves
# both grades, since the views do not depend on the period), and the
# partitions' whole sign-off runs at this grade. The slice's are release
# 1.3's. A run on the views of another stage names their folder with
# -D views=FOLDER.
[vars]
views = "build/flow/brc_long/views/final"
fe_so = "build/so/brc_fe_long"
slice_so = "build/so/brc_slice"

# The core period comes from the mode's CORE_PERIOD_PS (see the SDC).
[[mode]]
name = "func"
sdc = ["constraints/brc_long_func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/brc_long_shift.sdc"]

# the workload, with the testbench's core clock at the grade's period
[power]
workload = "test=workload +period_ns=0.943"
