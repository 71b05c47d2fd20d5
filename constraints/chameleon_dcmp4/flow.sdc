# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints of the top, functional clocks with scan free
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Layout leaves the test inputs free, so that repair sees the scan paths of
# shift mode at the functional clocks. Sign-off holds each mode by its own file.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}$core_outside -max 405 $test_inputs
set_input_delay {*}$core_outside -min 0   $test_inputs
set_input_delay {*}$fab_outside  -max 405 -add_delay $test_inputs
set_input_delay {*}$fab_outside  -min 0   -add_delay $test_inputs

# The test inputs are timed at each clock for its own flops. The tester holds
# them for many cycles of either clock, so no path crosses between the clocks
# through them.
set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk]  -through $test_inputs -to [get_clocks core_clk]

# The test inputs change only between shift and capture, with the tester's
# 100 MHz cycles around the change, so they settle within ten core cycles
# (nine fabric cycles) and keep the hold check of the edge before.
set_multicycle_path -setup 10 -from $test_inputs -to [get_clocks core_clk]
set_multicycle_path -hold  9  -from $test_inputs -to [get_clocks core_clk]
set_multicycle_path -setup 9  -from $test_inputs -to [get_clocks fab_clk]
set_multicycle_path -hold  8  -from $test_inputs -to [get_clocks fab_clk]

# With scan mode free, the reset pin reaches the ready, the room flags and
# the output valid through the reset stages' bypass. That path exists only in
# scan mode, where the tester's 10 ns cycle bounds it.
set reset_outputs [get_ports {s_axis_tready s_axis_room* m_axis_tvalid}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_outputs
