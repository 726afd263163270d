# Jetty-BRC long-delay derivative, front-end partition (brc_fe_long): what
# both grades share. Each grade's configuration (brc_fe_long.toml at
# 1.06 GHz, brc_fe_long_fast.toml at 1.125 GHz) includes this file beside its
# limits and gives the modes, whose core period is the grade's, and the port
# budgets. The sources are the derivative's patched copy.
design = "build/eco/src_long/designs/brc_fe_long.json"

[files]
synth = "build/flow/brc_fe_long/synth/netlist.v"
def = "build/flow/brc_fe_long/results/asap7/brc_fe_long/base/6_final.def"
gds = "build/flow/brc_fe_long/results/asap7/brc_fe_long/base/6_final.gds"

# the delay lines' SRAMs, and the slices' of the same macro, which the top's
# testbench simulates
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and both chains are stitched after global placement"

# Power comes from the top's workload run, taken at this instance. Both
# ports of each SRAM run on the core clock, and the 128-word macro's Liberty
# gives 1.345 pJ a clock edge on each, as the base's 64-word one does, which
# came to 3.45 mW over the base's workload, above the 2.5 mW of a reading
# SRAM. No power is added for them.
