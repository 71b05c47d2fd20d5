# ----------------------------------------------------------------------------
# shift.sdc  Tile scan shift mode constraints, times in ps
# ----------------------------------------------------------------------------

set sdc_folder [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# Clock at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Shift selected and reset stages bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_folder environment.sdc]

set outside [at_mean_arrival core_clk]

# Every port but the clock, the reset pin and the test inputs, a quarter of
# the period outside
set inputs  [get_ports {core_rst desc_valid desc_seq* desc_tid* desc_uncompressed desc_length* desc_offset*
                         desc_crc_enable desc_drop_errors ib_wr_valid ib_wr_data* ib_wr_bytes* ib_wr_truncated
                         res_credit drain_credit scan_in*}]
set outputs [get_ports {desc_ready ib_wr_credit res_valid res_seq* res_tid* res_length* res_cause* res_has_data
                         drain_valid drain_data* drain_last scan_out*}]
set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0    $outputs

# The reset pin of the stages' bypass, asynchronous. Its 900 ps from the
# block's pin are shared with the top, whose constraints hold its wire to
# this pin within 450 ps, so the tile's paths from the pin take the other 450.
set_max_delay 450 -ignore_clock_latency -from [get_ports core_rst_n]

source [file join $sdc_folder exceptions.sdc]
