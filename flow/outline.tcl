# ----------------------------------------------------------------------------
# outline.tcl  Core and die outline from the synthesized area
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width   [expr {double([$site getWidth]) / $dbu}]
set row_height   [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area as the flow counts it
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rectangle at the aspect ratio, long side west to east, snapped up to sites and rows
set core_area   [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set core_width  [expr {sqrt($core_area * $::env(FLOORPLAN_ASPECT))}]
set core_height [expr {$core_width / $::env(FLOORPLAN_ASPECT)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin      $::env(FLOORPLAN_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
