# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints, functional clocks with scan free
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] func.sdc]

# Layout leaves the test inputs free, so that repair sees the scan paths of
# shift mode at the functional clocks. Sign-off holds each mode by its own file.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_input_delay {*}$core_outside -max 405 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0   [get_ports {scan_en scan_mode}]
