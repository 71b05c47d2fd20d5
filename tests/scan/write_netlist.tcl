# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
