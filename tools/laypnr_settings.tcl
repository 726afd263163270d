# laypnr's own settings, stored in the design at the floorplan
# Repair spends area on every end that can meet, not only on the worst: the
# partitions have area to spare (RSZ-9933 at the first placements).
set_opt_config -area_per_period 20 -close_reachable 1
