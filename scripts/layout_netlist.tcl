# ----------------------------------------------------------------------------
# layout_netlist.tcl  Logical netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Tap cells carry no logic and no timing view
write_verilog -remove_cells TAPCELL_ASAP7_75t_L $::env(NETLIST_FILE)
