# Every supply net whole, from its M9 pins to each cell and partition pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
