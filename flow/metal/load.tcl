# The spliced DEF of a metal-only change as the routed database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
write_db $::env(RESULTS_DIR)/5_route.odb
