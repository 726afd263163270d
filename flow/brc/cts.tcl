# Clock tree of the top
# The tree runs from clk through the six root gates to the five partition
# clock pins and to the top's registers. The partitions' views carry the
# insertion delay behind each clock pin, and the tree balances against it,
# so the views must come from the partitions' own trees before this step.

# Clock wires are estimated on M5, where the trunks are routed, in place of
# the platform's averaged value, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

