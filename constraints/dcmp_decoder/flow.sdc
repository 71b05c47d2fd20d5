# ----------------------------------------------------------------------------
# flow.sdc  Tile layout constraints, functional clock with scan free
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Layout leaves the test inputs free, so that repair sees the scan paths of
# shift mode at the functional clock. Sign-off holds each mode by its own file.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}$outside -max 480 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

# The test inputs change only between shift and capture, with the tester's
# 100 MHz cycles around the change, so they settle within ten core cycles and
# keep the hold check of the edge before.
set_multicycle_path -setup 10 -from $test_inputs
set_multicycle_path -hold  9  -from $test_inputs
