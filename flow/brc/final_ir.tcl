# Static drop from the bump pads
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the extraction rules' values here. The flow's own analysis,
# which would feed the grid over all its top straps, is switched off in the
# configuration.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

foreach net {VDD VSS} voltage [list $::env(VOLTAGE) 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $::env(OBJECTS_DIR)/bumps_$net.vsrc \
    -error_file $::env(REPORTS_DIR)/ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
