# Placed layout as DEF and Verilog

read_db $::env(PLACED_ODB)

# Write both views of the one database
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
