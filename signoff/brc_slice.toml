include = "signoff/brc_slice.limits.toml"
design = "designs/brc_slice.json"

[files]
synth = "build/flow/brc_slice/synth/netlist.v"
def = "build/flow/brc_slice/results/asap7/brc_slice/base/6_final.def"
gds = "build/flow/brc_slice/results/asap7/brc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# the other partition's SRAMs, which the top's testbench simulates
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

# Port budgets of a partition: every port has its register within a fifth
# of the period, and the top's wires and the other partition take the rest.

# coefficient write bus, on the ring clock
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 8.0]

# windows from the front end, lane addresses and reset from the top's
# registers: the earliest arrival in the top's final layout, with 15 ps to
# spare
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.017, 0.754]

[[timing.port]]
name = ["win_*"]
modes = ["shift"]
input_ns = [0.017, 8.0]

[[timing.port]]
name = ["lane_addr*"]
modes = ["func"]
input_ns = [0.016, 0.754]

[[timing.port]]
name = ["lane_addr*"]
modes = ["shift"]
input_ns = [0.016, 8.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.011, 0.754]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.011, 8.0]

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

# Power comes from the top's workload run, taken at this instance. With its
# read clock running every cycle the SRAM's Liberty gives 2.9 mW (1.345 pJ a
# clock edge) and 0.13 mW of leakage, but averaged over the workload, whose
# clocks stop while it idles, it gives 2.06 mW. Each SRAM is topped up by
# 0.5 mW, so that it counts at no less than the 2.5 mW of a reading SRAM.
[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 0.5
