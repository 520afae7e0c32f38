# Netlist of a placed or routed level
#
# Run as: openroad -exit -no_splash write_netlist.tcl with ODB and NETLIST in the environment.

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "Wrote $::env(NETLIST)"
