# Jetty-BRC top level (brc_c), stepping C, base grade: 1.06 GHz core clock
include = ["signoff/brc.limits.toml", "signoff/brc_power.toml", "signoff/brc.common.toml", "signoff/brc_c.revision.toml"]

# The partitions' views for the top, as the flow writes them (one set serves
# both grades, since the views do not depend on the period), and the
# partitions' whole sign-off runs at this grade. A run on the views of
# another stage names their folder with -D views=FOLDER.
[vars]
views = "build/flow/brc/views/final"
fe_so = "build/so/brc_fe"
slice_so = "build/so/brc_slice"

# The core period comes from the mode's CORE_PERIOD_PS (see the SDC).
[[mode]]
name = "func"
sdc = ["constraints/brc_func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/brc_shift.sdc"]

# the workload, with the testbench's core clock at the grade's period
[power]
workload = "test=workload +period_ns=0.943"
