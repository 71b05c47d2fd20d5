# ----------------------------------------------------------------------------
# func.sdc  Tile functional mode constraints, times in ps
# ----------------------------------------------------------------------------

set sdc_folder [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 900 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Test inputs held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_folder environment.sdc]

# Of the 790 ps of data on a path across the tile's edge, 480 ps lie outside
# the tile, counted from the mean clock arrival at its registers
set outside [at_mean_arrival core_clk]

# Synchronized reset from the top's synchronizer
set reset_inputs [get_ports core_rst]
set_input_delay {*}$outside -max 480 $reset_inputs
set_input_delay {*}$outside -min 0   $reset_inputs

# Descriptor, from the parser
set descriptor_inputs  [get_ports {desc_valid desc_seq* desc_tid* desc_uncompressed desc_length* desc_offset* desc_crc_enable desc_drop_errors}]
set descriptor_outputs [get_ports desc_ready]
set_input_delay  {*}$outside -max 480 $descriptor_inputs
set_input_delay  {*}$outside -min 0   $descriptor_inputs
set_output_delay {*}$outside -max 480 $descriptor_outputs
set_output_delay {*}$outside -min 0   $descriptor_outputs

# Input buffer write, from the parser
set write_inputs  [get_ports {ib_wr_valid ib_wr_data* ib_wr_bytes* ib_wr_truncated}]
set write_outputs [get_ports ib_wr_credit]
set_input_delay  {*}$outside -max 480 $write_inputs
set_input_delay  {*}$outside -min 0   $write_inputs
set_output_delay {*}$outside -max 480 $write_outputs
set_output_delay {*}$outside -min 0   $write_outputs

# Result, to the reorder buffer
set result_inputs  [get_ports res_credit]
set result_outputs [get_ports {res_valid res_seq* res_tid* res_length* res_cause* res_has_data}]
set_input_delay  {*}$outside -max 480 $result_inputs
set_input_delay  {*}$outside -min 0   $result_inputs
set_output_delay {*}$outside -max 480 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs

# Drain rows, to the reorder buffer
set drain_inputs  [get_ports drain_credit]
set drain_outputs [get_ports {drain_valid drain_data* drain_last}]
set_input_delay  {*}$outside -max 480 $drain_inputs
set_input_delay  {*}$outside -min 0   $drain_inputs
set_output_delay {*}$outside -max 480 $drain_outputs
set_output_delay {*}$outside -min 0   $drain_outputs

# Scan chains, five
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max 480 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 480 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# Reset pin of the stages' scan bypass, which reaches no register in
# functional operation. It keeps one core period there, without the capture
# clock's latency, so that layout, which leaves scan mode free, holds the
# bypass paths well inside the tester's cycle that shift mode times.
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n]

source [file join $sdc_folder exceptions.sdc]
