include = "signoff/brc_fe.limits.toml"
design = "designs/brc_fe.json"

[files]
synth = "build/flow/brc_fe/synth/netlist.v"
def = "build/flow/brc_fe/results/asap7/brc_fe/base/6_final.def"
gds = "build/flow/brc_fe/results/asap7/brc_fe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brc_fe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_fe_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

# the other partition's SRAMs, which the top's testbench simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and both chains are stitched after global placement"

# Power comes from the top's workload run, taken at this instance. Both
# ports of each SRAM run on the core clock, and its Liberty (1.345 pJ a clock
# edge on each) gives it 3.45 mW over the workload, above the 2.5 mW of a
# reading SRAM, so no power is added for them.
[power]
workload = "test=workload"
