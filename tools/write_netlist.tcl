# ----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a saved layout database
# ----------------------------------------------------------------------------

read_db $::env(DB_IN)
write_verilog $::env(NETLIST_OUT)
