# Jetty-BRC top level, stepping C: a metal-only change of stepping B's final
# database, built from the base top's spare cells; its files, at both grades.
design = "build/eco/src_c/design.json"

[files]
synth = "build/flow/brc_c/synth/netlist.v"
def = "build/flow/brc_c/results/asap7/brc/base/6_final.def"
gds = "build/flow/brc_c/results/asap7/brc/base/6_final.gds"

# Metal-only: every instance of stepping B keeps its master, place and
# orientation, spares, ties, fillers and taps included, and only spare and tie
# pins and the change's own endpoints move to other nets. New wire runs on M1
# to M4, so the masks below M1 and from V4 up stay those of stepping B.
[frozen]
start = "build/flow/brc_b/results/asap7/brc/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "stepping C is built in the metal layers M1 to M4 and V1 to V3 alone, so that the other masks of stepping B are reused"

# no cell added, moved, removed or resized
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed + cells_resized"
max = 0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops, stepping B's and the spares included, are scan flops from the layouts before, and chains 0 to 9 come with the partitions' layouts"
