include = "signoff/brc_slice.limits.toml"
design = "designs/brc_slice.json"

[files]
synth = "build/flow/brc_slice/synth/netlist.v"

[[mode]]
name = "func"
sdc = ["constraints/brc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brc_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]
