# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of the top, times in ps
# ----------------------------------------------------------------------------

set sdc_folder [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 900  [get_ports core_clk]
create_clock -name fab_clk  -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# Test inputs held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_folder environment.sdc]

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Input stream, west edge
set stream_in_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid}]
set stream_in_outputs [get_ports {s_axis_tready s_axis_room*}]
set_input_delay  {*}$core_outside -max 405 $stream_in_inputs
set_input_delay  {*}$core_outside -min 0   $stream_in_inputs
set_output_delay {*}$core_outside -max 315 $stream_in_outputs
set_output_delay {*}$core_outside -min 0   $stream_in_outputs

# Output stream and error flags, east edge
set stream_out_inputs  [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser* m_axis_tvalid}]
set_input_delay  {*}$core_outside -max 405 $stream_out_inputs
set_input_delay  {*}$core_outside -min 0   $stream_out_inputs
set_output_delay {*}$core_outside -max 315 $stream_out_outputs
set_output_delay {*}$core_outside -min 0   $stream_out_outputs

# Pass-through bus, west in and east out
set fabric_inputs  [get_ports {fab_in_data* fab_in_valid}]
set fabric_outputs [get_ports {fab_out_data* fab_out_valid}]
set_input_delay  {*}$fab_outside -max 500 $fabric_inputs
set_input_delay  {*}$fab_outside -min 0   $fabric_inputs
set_output_delay {*}$fab_outside -max 500 $fabric_outputs
set_output_delay {*}$fab_outside -min 0   $fabric_outputs

# Scan chains: six of the top and five of each tile on the core clock, two
# fabric chains on the highest bits
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25]}]
set fab_scan_inputs   [get_ports {scan_in[26] scan_in[27]}]
set fab_scan_outputs  [get_ports {scan_out[26] scan_out[27]}]
set_input_delay  {*}$core_outside -max 405 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 315 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$fab_outside  -max 405 $fab_scan_inputs
set_input_delay  {*}$fab_outside  -min 0   $fab_scan_inputs
set_output_delay {*}$fab_outside  -max 315 $fab_scan_outputs
set_output_delay {*}$fab_outside  -min 0   $fab_scan_outputs

# The tiles' models keep their scan_in arcs in every mode, since one model
# serves shift mode too, while scan_en holds the scan inputs off every
# register in functional operation. Their setup is timed in shift mode
# instead; the hold check stays. With the tiles' clock pins their insertion
# delay early, the link from a west scan input to the north-east tile read
# -372 ps against the 405 ps budget of the functional inputs.
set_false_path -setup -from [concat $core_scan_inputs $fab_scan_inputs]
set_false_path -setup -to   [concat $core_scan_outputs $fab_scan_outputs]

# Reset pins, which reach only their synchronizers in functional operation,
# within one core period and without the capture clock's latency
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]

source [file join $sdc_folder exceptions.sdc]
