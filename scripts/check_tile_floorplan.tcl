# ----------------------------------------------------------------------------
# check_tile_floorplan.tcl  Placed tile against its floorplan and scan targets
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set root  $::env(DESIGN_ROOT)

# Open items: a miss listed in signoff/pending as check_tile_floorplan.NAME
# is reported but does not fail, and a listed check that passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^check_tile_floorplan\.(\w+)} $line -> name]} {
      lappend pending $name
    }
  }
  close $file
}

set passed 0
set failed 0
set open_items 0
proc verdict {name ok detail} {
  global passed failed open_items pending
  set listed [expr {$name in $pending}]
  if {$ok && !$listed} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$ok} {
    incr failed
    puts "FAIL $name: passes but is listed in signoff/pending: $detail"
  } elseif {$listed} {
    incr open_items
    puts "OPEN $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Tile settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Outline, grid symmetry and starting utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_box [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_set [format "%.3f %.3f %.3f %.3f" {*}[setting CORE_AREA]]
set die_box  [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set die_set  [format "%.3f %.3f %.3f %.3f" {*}[setting DIE_AREA]]
verdict outline_fixed [expr {$core_box eq $core_set && $die_box eq $die_set}] \
  "core $core_box (setting $core_set), die $die_box (setting $die_set)"

# A copy in MX keeps the reserved tracks on the block's grid when the M6
# grid is symmetric about the die's centre and the reserved index maps to
# itself; the width is a whole number of four-track M7 periods, so that a
# copy at any multiple of that period keeps the M7 grid too.
set m6        [$tech findLayer M6]
set m7        [$tech findLayer M7]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m6_last   [expr {[llength $m6_tracks] - 1}]
set symmetric [expr {[lindex $m6_tracks 0] - [$die yMin] == [$die yMax] - [lindex $m6_tracks end] && $m6_last % 4 == 2}]
set m7_period [expr {4 * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
set whole     [expr {[$die dx] % $m7_period == 0 && [$die xMin] == 0 && [$die yMin] == 0}]
verdict grid_symmetry [expr {$symmetric && $whole}] \
  [format "M6 tracks 0 to %d from %.3f to %.3f um in a die %.3f um high (MX maps index 3 to %d modulo 4),\
 width %.3f um = %.2f M7 periods" $m6_last [um [lindex $m6_tracks 0]] [um [lindex $m6_tracks end]] [um [$die dy]] \
  [expr {($m6_last - 3) % 4}] [um [$die dx]] [expr {double([$die dx]) / $m7_period}]]

# Starting utilization counts the synthesized netlist's cells and macros by
# their LEF sizes, as the flow does; the plan uses about 75% of the tile
set netlist [open $::env(CHECK_NETLIST)]
set start_area 0.0
set masters {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w*)\s} $line -> master_name]} {
    dict incr masters $master_name
  }
}
close $netlist
dict for {master_name count} $masters {
  set master [[ord::get_db] findMaster $master_name]
  set start_area [expr {$start_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $start_area / ([um [$core dx]] * [um [$core dy]])}]
verdict start_utilization [expr {abs($utilization - 75.0) <= 3.0}] \
  [format "%.2f%% of the core, planned at 75%%" $utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Positions and orientations as the floorplan computes them
set ::env(LEVEL_FLOW_DIR)  [file join $root flow dcmp_decoder]
set ::env(DESIGN_FLOW_DIR) [file join $root flow]
source [file join $root flow dcmp_decoder floorplan_geometry.tcl]
set geometry [tile_geometry $block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set netlist_macros 0
dict for {master_name count} $masters {
  if {[string match fakeram* $master_name]} {
    incr netlist_macros $count
  }
}
verdict macro_count [expr {[llength $macros] == 9 && $netlist_macros == 9}] \
  "[llength $macros] placed, $netlist_macros in the netlist, for one input buffer and eight window banks"

set misplaced {}
foreach place [dict get $geometry places] {
  lassign $place inst x y orientation column
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.0005 || abs([um [$box yMin]] - $y) > 0.0005
      || [$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misplaced "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
  }
}
verdict macro_columns [expr {[llength $misplaced] == 0 && [llength [dict get $geometry places]] == [llength $macros]}] \
  "[expr {[llength $macros] - [llength $misplaced]}] of [llength $macros] on their column, row and orientation,\
 fixed [lrange $misplaced 0 3]"

# The pin edge of every macro opens onto a channel or band: no macro within
# two halos and four um of it, and the core edge not reached
set blocked {}
set reach [expr {round((2 * $::floorplan_halo + 4.0) * $dbu)}]
foreach inst $macros {
  set box  [$inst getBBox]
  set west [floorplan_pins_west [$inst getMaster]]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  if {$west} {
    set x_low  [expr {[$box xMin] - $reach}]
    set x_high [$box xMin]
  } else {
    set x_low  [$box xMax]
    set x_high [expr {[$box xMax] + $reach}]
  }
  set clear [expr {$x_low >= [$core xMin] && $x_high <= [$core xMax]}]
  foreach other $macros {
    set facing [$other getBBox]
    if {$other ne $inst && [$facing xMin] < $x_high && $x_low < [$facing xMax]
        && [$facing yMin] < [$box yMax] && [$box yMin] < [$facing yMax]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked [$inst getName]
  }
}
verdict macro_pins_open [expr {[llength $blocked] == 0}] \
  "[llength $blocked] macros whose pin edge faces another macro or the core edge [lrange $blocked 0 3]"

# Overlap, spacing, legality
set overlaps 0
set close {}
set stack_gap [expr {round($::floorplan_macro_gap * $dbu)}]
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {$dx < 0 && $dy < 0} {
      incr overlaps
    } elseif {max($dx, $dy) < $stack_gap} {
      lappend close [format "%s and %s %.3f um apart" [$first getName] [$second getName] [um [expr {max($dx, $dy)}]]]
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
verdict macro_spacing [expr {[llength $close] == 0}] \
  "[llength $close] macro pairs closer than [format %.3f $::floorplan_macro_gap] um [lrange $close 0 1]"

set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set outside {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {([$box xMin] - [$core xMin]) % $site_step != 0} {
    lappend off_grid [$inst getName]
  }
}
# SRAM pins on M4 tracks, which the router's access needs
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set off_track 0
set macro_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr macro_pins
      if {[lsearch -sorted -integer $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
        incr off_track
      }
    }
  }
}
verdict macro_pin_tracks [expr {$off_track == 0 && $macro_pins > 0}] \
  "$off_track of $macro_pins SRAM pin shapes on M4 off the M4 tracks"
verdict macro_inside_core [expr {[llength $outside] == 0}] "[llength $outside] macros beyond the core [lrange $outside 0 3]"
verdict macro_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] macros off the site grid [lrange $off_grid 0 3]"

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

# Halo: no standard cell within 2 um of a macro
set halo [expr {round($::floorplan_halo * $dbu) - 1}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict macro_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 3]"

# Rows under 14 um get no taps, so no row segment beside a macro is shorter
set short {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $::tile_least_row} {
    lappend short [format "%s %.2f um at (%.2f, %.2f)" [$row getName] [um [$box dx]] [um [$box xMin]] [um [$box yMin]]]
  }
}
verdict row_length [expr {[llength $short] == 0}] \
  "[llength $short] of [llength [$block getRows]] rows shorter than $::tile_least_row um [lrange $short 0 2]"

# Soft blockages in the channel mouths
set mouths [dict get $geometry mouths]
set open_mouths {}
foreach mouth $mouths {
  lassign $mouth name x_low x_high y_low y_high
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([um [$box xMin]] - $x_low) < 0.01 && abs([um [$box xMax]] - $x_high) < 0.01
        && abs([um [$box yMax]] - $y_high) < 0.01 && abs([um [$box yMin]] - $y_low) < 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_mouths $name
  }
}
verdict channel_mouths [expr {[llength $open_mouths] == 0}] \
  "[expr {[llength $mouths] - [llength $open_mouths]}] of [llength $mouths] channel mouths under a soft blockage,\
 open: $open_mouths"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

# The parser's interfaces and the scan inputs west above the input buffer,
# the reorder buffer's and the scan outputs east, clock, resets and test
# control within 10 um of the north edge's middle. West and east pins are on
# M6 tracks, off the reserved tracks and the top's tracks, so that they keep
# the top's grid in R0 and MX.
set north_pins    {core_clk core_rst core_rst_n scan_en scan_mode}
set west_patterns {desc_* ib_wr_* scan_in*}
set east_patterns {res_* drain_* scan_out*}
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set west_low   [expr {round(([dict get $geometry input_top] + $::floorplan_halo) * $dbu)}]
set share_residues [setting TOP_SHARE_RESIDUES]
set wrong_pins {}
set sides [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge none
  foreach pattern $west_patterns { if {[string match $pattern $name]} { set edge west } }
  foreach pattern $east_patterns { if {[string match $pattern $name]} { set edge east } }
  if {$name in $north_pins} {
    set edge north
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  set box    [lindex [[lindex $pins 0] getBoxes] 0]
  set layer  [[$box getTechLayer] getName]
  set track  [lsearch -sorted -integer $m6_tracks [expr {([$box yMin] + [$box yMax]) / 2}]]
  set free   [expr {$track >= 0 && $track % 4 != 3 && ($track % 8) ni $share_residues}]
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M6" && [$box yMin] >= $west_low && $free}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M6" && $free}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"
                          && abs(([$box xMin] + [$box xMax]) / 2 - $die_center) <= round(10.0 * $dbu)}] }
    default { set ok 0 }
  }
  if {$ok} {
    dict incr sides $edge
  } else {
    lappend wrong_pins "$name ($edge, $layer)"
  }
}
verdict pin_sides [expr {[llength $wrong_pins] == 0}] \
  "pins by edge $sides, [llength $wrong_pins] off their edge, layer or free track [lrange $wrong_pins 0 3]"

# ----------------------------------------------------------------------------
# Routing layers, supply, reserved tracks and the top's band
# ----------------------------------------------------------------------------

proc layer_name {level} {
  global tech
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level} {
      return [$layer getName]
    }
  }
  return none
}
set signal_range "[layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]"
set clock_range  "[layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]"
verdict routing_layers [expr {$signal_range eq "M2-M7" && $clock_range eq "M6-M7" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals $signal_range, clock nets above the leaves $clock_range, setting [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_pins [[$box getTechLayer] getName]
    }
  }
}
verdict supply_pins [expr {[dict size $supply_pins] == 1 && [dict exists $supply_pins M8]}] "pin shapes by layer: $supply_pins"

set supply_nets [dict create POWER VDD GROUND VSS]
set unconnected {}
set supply_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_count
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] of $supply_count instance supply pins off VDD or VSS [lrange $unconnected 0 3]"

foreach net_name {VDD VSS} {
  set error_file [file join [file dirname $::env(CHECK_DB)] check_power_grid_$net_name.rpt]
  file delete $error_file
  set status [catch {check_power_grid -net $net_name -error_file $error_file} result]
  set whole [expr {$status == 0 && $result == 1}]
  verdict supply_grid_$net_name $whole \
    [expr {$whole ? "shapes and pins of $net_name in one piece" : "$net_name in pieces: [lindex [split $result \n] 0]"}]
}

# Supply shapes on a layer, wires and via landings, as {x_low y_low x_high y_high}
proc supply_shapes {layer} {
  global block
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

# Obstructions on a layer
proc obstructions {layer} {
  global block
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Reserved tracks, index 3 modulo 4 of the kit's grid: obstructed across the
# die, and free of supply shapes
foreach layer [list $m6 $m7] {
  set layer_name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks     [expr {$horizontal ? $m6_tracks : $m7_tracks}]
  set half       [expr {[$layer getWidth] / 2}]
  set centers    {}
  for {set index 3} {$index < [llength $tracks]} {incr index 4} {
    lappend centers [lindex $tracks $index]
  }
  set obstructed [dict create]
  foreach box [obstructions $layer] {
    lassign $box x_low y_low x_high y_high
    if {$horizontal && $x_low <= [$die xMin] && $x_high >= [$die xMax]} {
      dict set obstructed [expr {($y_low + $y_high) / 2}] 1
    } elseif {!$horizontal && $y_low <= [$die yMin] && $y_high >= [$die yMax]} {
      dict set obstructed [expr {($x_low + $x_high) / 2}] 1
    }
  }
  set covered 0
  foreach center $centers {
    if {[dict exists $obstructed $center]} {
      incr covered
    }
  }
  verdict reserved_tracks_$layer_name [expr {$covered == [llength $centers]}] \
    "$covered of [llength $centers] reserved tracks obstructed across the die"

  set touching 0
  set shapes [supply_shapes $layer]
  foreach box $shapes {
    lassign $box x_low y_low x_high y_high
    set low  [expr {$horizontal ? $y_low : $x_low}]
    set high [expr {$horizontal ? $y_high : $x_high}]
    set index [lsearch -sorted -integer -bisect $centers [expr {$low + $half}]]
    foreach candidate [list $index [expr {$index + 1}]] {
      if {$candidate >= 0 && $candidate < [llength $centers]} {
        set center [lindex $centers $candidate]
        if {$center - $half < $high && $center + $half > $low} {
          incr touching
          break
        }
      }
    }
  }
  verdict reserved_power_$layer_name [expr {$touching == 0}] "$touching of [llength $shapes] supply shapes on reserved tracks"
}

# The top's tracks: the M6 and M7 tracks of the listed residues modulo 8,
# none of them reserved, obstructed across the die and free of supply shapes
set bad_residues [lmap residue $share_residues {expr {[string is integer -strict $residue] && $residue >= 0 && $residue < 8 && $residue % 4 != 3 ? [continue] : $residue}}]
if {[llength $share_residues] == 0 || [llength $bad_residues] > 0} {
  verdict top_share 0 "no unreserved residues modulo 8 of the top in the settings (TOP_SHARE_RESIDUES '$share_residues')"
} else {
  set detail {}
  set ok 1
  foreach layer [list $m6 $m7] {
    set layer_name [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks     [expr {$horizontal ? $m6_tracks : $m7_tracks}]
    set half       [expr {[$layer getWidth] / 2}]
    set centers    {}
    for {set index 0} {$index < [llength $tracks]} {incr index} {
      if {($index % 8) in $share_residues} {
        lappend centers [lindex $tracks $index]
      }
    }
    set obstructed [dict create]
    foreach box [obstructions $layer] {
      lassign $box x_low y_low x_high y_high
      if {$horizontal && $x_low <= [$die xMin] && $x_high >= [$die xMax]} {
        dict set obstructed [expr {($y_low + $y_high) / 2}] 1
      } elseif {!$horizontal && $y_low <= [$die yMin] && $y_high >= [$die yMax]} {
        dict set obstructed [expr {($x_low + $x_high) / 2}] 1
      }
    }
    set covered 0
    foreach center $centers {
      if {[dict exists $obstructed $center]} {
        incr covered
      }
    }
    set touching 0
    foreach box [supply_shapes $layer] {
      lassign $box x_low y_low x_high y_high
      set low  [expr {$horizontal ? $y_low : $x_low}]
      set high [expr {$horizontal ? $y_high : $x_high}]
      set index [lsearch -sorted -integer -bisect $centers [expr {$low + $half}]]
      foreach candidate [list $index [expr {$index + 1}]] {
        if {$candidate >= 0 && $candidate < [llength $centers]} {
          set center [lindex $centers $candidate]
          if {$center - $half < $high && $center + $half > $low} {
            incr touching
            break
          }
        }
      }
    }
    set ok [expr {$ok && $covered == [llength $centers] && $touching == 0}]
    lappend detail "$layer_name $covered of [llength $centers] obstructed, $touching supply shapes on them"
  }
  verdict top_share $ok [format "tracks of residues %s modulo 8: %s" $share_residues [join $detail ", "]]
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

# The net's source through buffers, inverters and clock gates, with the count
# of inversions on the way
proc source_net {net} {
  set inversions 0
  if {$net eq "NULL"} {
    return [list NULL 0]
  }
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(CK)?INV} $master_name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  list $net [expr {$inversions % 2}]
}

# Every flop is a scan flop on scan_en, the reset stages among them
set scan_flops   0
set plain_flops  {}
set loose_enable 0
set reset_stages 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[source_net [[$inst findITerm SE] getNet]] ne [list $scan_enable 0]} {
      incr loose_enable
    }
    if {[string match *_reset.stage_q* [$inst getName]]} {
      incr reset_stages
    }
  } else {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
verdict scan_swapped [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $reset_stages of them reset stages, [llength $plain_flops] plain [lrange $plain_flops 0 3]"
verdict scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops whose SE is not fed by scan_en"

# Five chains of at most 2,000 flops, one clock, traced back from each scan
# output
set chain_limit 2000
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
verdict scan_room [expr {$chain_count == 5 && $scan_flops <= $chain_count * $chain_limit}] \
  "$scan_flops flops for $chain_count chains of at most $chain_limit"

source [file join $root scripts scan_chains.tcl]
set chains   [scan_trace $block [lsort -integer [lmap index [lsearch -all -inline -regexp \
  [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_out\[\d+\]$}] { string range $index 9 end-1 }]]]
set broken   {}
set long     {}
set mixed    {}
set bad_ends {}
set on_chain [dict create]
set twice    0
set lengths  {}
dict for {index chain} $chains {
  lassign $chain flops start end clocks
  lappend lengths [llength $flops]
  if {$start ne "scan_in\[$index\]" || [llength $flops] == 0} {
    lappend broken "$index from $start"
  }
  if {[llength $flops] > $chain_limit} {
    lappend long "$index ([llength $flops])"
  }
  if {[dict keys $clocks] ne {core_clk}} {
    lappend mixed "$index ($clocks)"
  }
  if {$end ne [lindex $flops end]} {
    lappend bad_ends "$index ends on $end"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      incr twice
    }
    dict set on_chain $flop $index
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && [dict size $chains] == 5}] \
  "[expr {[dict size $chains] - [llength $broken]}] of [dict size $chains] chains whole from scan_in to scan_out\
 of the same index [lrange $broken 0 3]"
verdict scan_chain_length [expr {[llength $long] == 0}] \
  "lengths [lsort -integer $lengths], [llength $long] over $chain_limit [lrange $long 0 3]"
verdict scan_chain_clocks [expr {[llength $mixed] == 0}] "[llength $mixed] chains off core_clk [lrange $mixed 0 3]"
verdict scan_chain_cover [expr {[dict size $on_chain] == $scan_flops && $twice == 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain, $twice twice"
verdict scan_chain_ends [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] chains ending on no scan flop [lrange $bad_ends 0 3]"

# ----------------------------------------------------------------------------
# Threshold mix and padding
# ----------------------------------------------------------------------------

set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
verdict slvt_share [expr {$slvt_share <= 25.0}] [format "%.1f%% of %d cells SLVT" $slvt_share $logic_cells]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$pins >= 5}]]
}
set unpadded 0
set padded   0
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] -> left_end left_wide
    lassign [lindex $cells $index] right_start -> right_wide
    if {($left_wide || $right_wide) && $right_start - $left_end < $site_width} {
      incr unpadded
    }
  }
  foreach cell $cells {
    incr padded [lindex $cell 2]
  }
}
verdict padding [expr {$unpadded == 0}] "$unpadded abutments without a free site beside $padded cells of five or more signal pins"

puts "open: $open_items listed in signoff/pending"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
