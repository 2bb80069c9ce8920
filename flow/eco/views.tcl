# START VIEWS
# The start database as DEF and netlist: the DEF is the start of the frozen check, and the netlist is
# what the functional patch is computed against.
read_db $::env(ECO_INPUT)
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
