# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints, times in ps
# ----------------------------------------------------------------------------

set sdc_folder [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# Clocks, both at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# Shift selected and synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_folder environment.sdc]

set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Core clock ports, a quarter of the period outside
set core_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {s_axis_tready s_axis_room* m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser* m_axis_tvalid}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 2500 [concat $core_inputs $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0    [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 2500 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0    [concat $core_outputs $core_scan_outputs]

# Fabric clock ports
set fab_inputs  [get_ports {fab_in_data* fab_in_valid scan_in[16] scan_in[17]}]
set fab_outputs [get_ports {fab_out_data* fab_out_valid scan_out[16] scan_out[17]}]
set_input_delay  {*}$fab_outside -max 2500 $fab_inputs
set_input_delay  {*}$fab_outside -min 0    $fab_inputs
set_output_delay {*}$fab_outside -max 2500 $fab_outputs
set_output_delay {*}$fab_outside -min 0    $fab_outputs

source [file join $sdc_folder exceptions.sdc]

# In scan mode the reset pin reaches the ready, the room flags and the output
# valid through the reset stages' bypass, with no register between, so that
# they fall with the pin. The tester strobes no functional output in shift,
# and the pin changes only between loads, so these paths have no timing
# relation to the tester's cycle.
set_false_path -from [get_ports core_rst_n] -to [get_ports {s_axis_tready s_axis_room* m_axis_tvalid}]
