# Netlist of a placed database, for the checks that run before sign-off's own views exist
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
