# ----------------------------------------------------------------------------
# exceptions.sdc  Asynchronous reset inputs
# ----------------------------------------------------------------------------

# The resets are asynchronous to both clocks and pass a two-flop synchronizer.
# Their arrival is bounded by one core period from the pin, without the capture
# clock's latency, and they have no hold relation to any clock.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
