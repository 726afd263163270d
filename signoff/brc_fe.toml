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
