# ----------------------------------------------------------------------------
# exceptions.sdc  Asynchronous reset inputs of the top
# ----------------------------------------------------------------------------

# The resets are asynchronous to both clocks and have no hold relation to
# any clock. Each passes a two-flop synchronizer, and core_rst_n also
# reaches the reset stages' scan bypass, at the top and in each tile. One
# core period bounds them in each mode (func.sdc, shift.sdc), shared in shift
# mode with the tiles.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from $reset_ports
