include = ["signoff/brc.limits.toml", "signoff/brc_power.toml", "signoff/brc_b.frozen.toml"]
design = "build/eco/src/design.json"

# Stepping B: the top with the deferred bank swap, built by the ECO stage on
# the base top's final database.
patience = 3

[vars]
views = "build/flow/brc/views/final"

[files]
synth = "build/flow/brc_b/synth/netlist.v"
def = "build/flow/brc_b/results/asap7/brc/base/6_final.def"
gds = "build/flow/brc_b/results/asap7/brc/base/6_final.gds"

# Every cell of the base keeps its place, and the clock tree its cells and
# sinks. The exceptions are the ECO's new flops, which are new sinks on an
# existing leaf, and the gates of the old next states, which the patch left
# unloaded and removed. Their names change with every base layout, so the
# [frozen] table stands in signoff/brc_b.frozen.toml, which make eco-frozen
# writes from the ECO's cell report. The ECO's new gates and the repair's
# buffers move no cell of the base; the goal below counts them.

# at most 200 top cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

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

# hardened partitions, the base's own, from their layouts and whole sign-off runs
[[macro]]
name = "brc_fe"
lef = "$views/brc_fe.lef"
gds = "build/flow/brc_fe/results/asap7/brc_fe/base/6_final.gds"
report = "build/so/brc_fe/report.json"
lib = { slow = "$views/brc_fe_slow.lib", typical = "$views/brc_fe_typ.lib", fast = "$views/brc_fe_fast.lib" }

[[macro]]
name = "brc_slice"
lef = "$views/brc_slice.lef"
gds = "build/flow/brc_slice/results/asap7/brc_slice/base/6_final.gds"
report = "build/so/brc_slice/report.json"
lib = { slow = "$views/brc_slice_slow.lib", typical = "$views/brc_slice_typ.lib", fast = "$views/brc_slice_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are scan flops from the base layout, the ECO's new flops join chain 10, and chains 0 to 9 come with the partitions' layouts"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin is asynchronous and enters its own domain through a two-stage reset synchronizer"

# Shift times scan_en as an input, so the synchronizers' first stages take the
# pins in its capture cycles too, as in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same two-stage reset synchronizers, whose scan muxes select the pin whenever scan_en is low"

# requests, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_commit_handshake.request_q*", "u_config.u_swap_handshake.request_q*"]
reason = "four-phase commit and bank swap requests, levels held until acknowledged"

# acknowledges, status and core reset, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_commit_handshake.acknowledge_q*", "u_config.u_swap_handshake.acknowledge_q*"]
reason = "four-phase acknowledges, levels held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.busy_q*", "u_config.active_bank*", "u_config.swap_done_q*", "u_core_reset_sync.rst_n*"]
reason = "status levels BUSY, ACTIVE_BANK and SWAP_DONE, and the core's reset as CORE_RESET, one synchronizer a bit"

# held configuration words
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.inc_word*", "u_ring_node.modulus_word*", "u_ring_node.init_word*", "u_ring_node.delay_a_word*", "u_ring_node.delay_b_word*", "u_ring_node.offset_a_word*", "u_ring_node.offset_b_word*", "u_ring_node.gain_a_word*", "u_ring_node.gain_b_word*", "u_ring_node.bank_word*"]
reason = "held words, which the ring refuses to write while a request is outstanding; the core copies them during a commit or a swap that the synchronized request starts"
