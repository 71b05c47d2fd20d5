# ----------------------------------------------------------------------------
# pin_placement.tcl  Pin sides by interface
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set center    [expr {$die_width / 2}]

# Stream in, pass-through in and scan inputs on the west edge
set_io_pin_constraint -region left:* -pin_names {
  s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tvalid s_axis_tready s_axis_room*
  fab_in_data* fab_in_valid scan_in*
}

# Stream out, error flags, pass-through out and scan outputs on the east edge
set_io_pin_constraint -region right:* -pin_names {
  m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser* m_axis_tvalid m_axis_tready
  fab_out_data* fab_out_valid scan_out*
}

# Clocks, resets and test control at the middle of the north edge
set_io_pin_constraint -region top:[expr {$center - 20}]-[expr {$center + 20}] -pin_names {
  core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode
}
