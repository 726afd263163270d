include = "signoff/brc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/brc/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/brc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# scan ports in functional mode take the control and sample budgets
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.510]

# hardened partitions, from their own layouts
[[macro]]
name = "brc_fe"
lef = "build/flow/brc/views/brc_fe.lef"
lib = { slow = "build/flow/brc/views/brc_fe_slow.lib", typical = "build/flow/brc/views/brc_fe_typ.lib", fast = "build/flow/brc/views/brc_fe_fast.lib" }

[[macro]]
name = "brc_slice"
lef = "build/flow/brc/views/brc_slice.lef"
lib = { slow = "build/flow/brc/views/brc_slice_slow.lib", typical = "build/flow/brc/views/brc_slice_typ.lib", fast = "build/flow/brc/views/brc_slice_fast.lib" }
