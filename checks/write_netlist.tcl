# Netlist from a database

read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
puts "wrote $::env(CHECKS_NETLIST) from $::env(CHECKS_DB)"
