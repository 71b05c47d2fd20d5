# ----------------------------------------------------------------------------
# exceptions.sdc  Asynchronous reset inputs of the top
# ----------------------------------------------------------------------------

# The resets are asynchronous to both clocks. Each passes a two-flop
# synchronizer, and core_rst_n also reaches each tile's reset stages for their
# scan bypass. Their arrival is bounded by one core period from the pin,
# without the capture clock's latency, and they have no hold relation to any
# clock.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The reset pin's core period is shared with the tiles: each tile's own
# constraints give its core_rst_n pin 450 ps of input delay under the same
# 900 ps bound, so the top holds its wire from the pin to each tile's
# core_rst_n within the other 450 ps. The tiles' models carry no arc from
# that pin, which serves only the scan bypass of their reset stages.
set tile_reset_pins [get_pins -of_objects [get_cells -filter "ref_name == dcmp_decoder" *] -filter "lib_pin_name == core_rst_n"]
set_max_delay 450 -ignore_clock_latency -from [get_ports core_rst_n] -to $tile_reset_pins
