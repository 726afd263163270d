include = "signoff/brc_fe.limits.toml"
design = "designs/brc_fe.json"

[files]
synth = "build/flow/brc_fe/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/brc_fe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_fe_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

# Port budgets of a partition: every port has its register within a fifth
# of the period, and the top's wires and the other partition take the rest.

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
