# ----------------------------------------------------------------------------
# layout_picture.tcl  Picture of a stage's DEF, placed or routed
# ----------------------------------------------------------------------------

# Needs a display, offscreen will do (QT_QPA_PLATFORM=offscreen)
set lef_dir $::env(PICTURE_LEF_DIR)

# Technology, the LVT and SLVT cells, and the SRAM macros
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Macros and cells with the placement density, or with the routed wires.
# The display controls exist only in the window, which runs this and closes.
proc draw_picture {} {
  set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$routed} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show draw_picture false
