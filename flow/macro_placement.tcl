# ----------------------------------------------------------------------------
# macro_placement.tcl  SRAM columns from west to east
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) floorplan_geometry.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry $block]

# Columns flush with the south core edge
foreach place [dict get $geometry places] {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach column [dict get $geometry columns] {
  lassign $column group facing x top count
  puts [format "Macro column %-8s pins %-6s x %8.3f um, %d macros to %.3f um" $group $facing $x $count $top]
}
puts [format "Macro placement: %d macros, columns of %d, west band %.3f um, east band from %.3f um" \
  [llength [dict get $geometry places]] [dict get $geometry per_column] \
  [dict get $geometry west_band] [dict get $geometry east_band_edge]]

# Soft blockages in the channel mouths keep the placer clear of the wires
# that leave the channels to the north.
foreach mouth [dict get $geometry mouths] {
  lassign $mouth group x_low x_high y_low y_high
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}
puts "Macro placement: [llength [dict get $geometry mouths]] channel mouths blocked"

# Cells off the macros
#
# Cells in the channels take the tracks of the banks' buses. The flow's own
# macro step added these blockages only when its wiring estimate asked for
# them, and a netlist 87 um2 larger then had its engine channels filled and
# its global route 2,021 gcell edges short, so the keep-out is set here and
# that step adds none.
foreach keep_out [floorplan_keep_outs $block] {
  lassign $keep_out inst x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high $inst]
  $blockage setSoft
}
puts [format "Macro placement: cells kept %.1f um off %d macros" $::floorplan_keep_out \
  [llength [dict get $geometry places]]]
