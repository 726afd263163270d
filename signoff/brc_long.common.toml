# Jetty-BRC long-delay derivative, top level (brc_long): what both grades
# share (brc_long at 1.06 GHz, brc_long_fast at 1.125 GHz). Each
# configuration includes this file beside its limits and power sources, and
# gives the grade's modes and the partitions' views and runs. The sources are
# the derivative's patched copy.
design = "build/eco/src_long/design.json"

# The top is large, and its timing and drop runs read both partitions' views.
patience = 3

[files]
synth = "build/flow/brc_long/synth/netlist.v"
def = "build/flow/brc_long/results/asap7/brc_long/base/6_final.def"
gds = "build/flow/brc_long/results/asap7/brc_long/base/6_final.gds"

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

# hardened partitions, from their own layouts and whole sign-off runs: the
# derivative's front end, and release 1.3's slice with its views and GDS as
# they were signed off. The views and the partitions' sign-off runs are the
# grade's own, named by the variables views, fe_so and slice_so.
[[macro]]
name = "brc_fe_long"
lef = "$views/brc_fe_long.lef"
gds = "build/flow/brc_fe_long/results/asap7/brc_fe_long/base/6_final.gds"
report = "$fe_so/report.json"
lib = { slow = "$views/brc_fe_long_slow.lib", typical = "$views/brc_fe_long_typ.lib", fast = "$views/brc_fe_long_fast.lib" }

[[macro]]
name = "brc_slice"
lef = "$views/brc_slice.lef"
gds = "build/flow/brc_slice/results/asap7/brc_slice/base/6_final.gds"
report = "$slice_so/report.json"
lib = { slow = "$views/brc_slice_slow.lib", typical = "$views/brc_slice_typ.lib", fast = "$views/brc_slice_fast.lib" }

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
from = ["u_config.busy_q*", "u_config.active_bank*", "u_config.swap_done_q*", "u_config.core_reset_q*"]
reason = "status levels BUSY, ACTIVE_BANK and SWAP_DONE, and the core reset flag as CORE_RESET, one synchronizer a bit"

# held configuration words
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.inc_word*", "u_ring_node.modulus_word*", "u_ring_node.init_word*", "u_ring_node.delay_a_word*", "u_ring_node.delay_b_word*", "u_ring_node.offset_a_word*", "u_ring_node.offset_b_word*", "u_ring_node.gain_a_word*", "u_ring_node.gain_b_word*", "u_ring_node.bank_word*"]
reason = "held words, which the ring refuses to write while a request is outstanding; the core copies them during a commit or a swap that the synchronized request starts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops, the spares included, become scan flops after the floorplan and chains 10 and 11 are stitched after global placement; chains 0 to 9 come with the partitions' layouts"
