# ----------------------------------------------------------------------------
# layout_netlist.tcl  Netlist of a saved layout database
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
