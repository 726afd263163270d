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
