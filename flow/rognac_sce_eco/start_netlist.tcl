# ===================================================================
# start_netlist.tcl  Netlist and DEF of the routed start database
# ===================================================================

read_db $::env(ECO_START_ODB)
write_verilog $::env(ECO_START_NETLIST)
write_def $::env(ECO_START_DEF)
