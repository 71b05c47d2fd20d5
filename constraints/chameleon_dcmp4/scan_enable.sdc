# ----------------------------------------------------------------------------
# scan_enable.sdc  Test inputs of the top timed at the tester's cycle
# ----------------------------------------------------------------------------

# The layout constraints let scan_en and scan_mode settle over ten core
# cycles, since the tester changes them only between shift and capture, on
# its own 100 MHz cycle. This mode is shift mode with the two inputs free
# and the tester's input budget, so that each path from them to a register
# or a tile input must settle within one tester cycle.
source [file join [file dirname [file normalize [info script]]] shift.sdc]

set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}$core_outside -max 2500 $test_inputs
set_input_delay {*}$core_outside -min 0    $test_inputs
set_input_delay {*}$fab_outside  -max 2500 -add_delay $test_inputs
set_input_delay {*}$fab_outside  -min 0    -add_delay $test_inputs
