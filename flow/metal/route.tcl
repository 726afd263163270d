# Routing of a metal-only change in a scratch design
# Every untouched net is special here, so the router keeps its wire and
# routes only the touched nets and the branches, on the layers that may
# change.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)

set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_2_metal_drc.rpt -verbose 1
write_def $::env(METAL_ROUTED_DEF)
