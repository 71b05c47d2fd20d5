# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set root  $::env(DESIGN_ROOT)

# Open items: a miss listed in signoff/pending as check_floorplan.NAME is
# reported but does not fail, and a listed check that passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^check_floorplan\.(\w+)} $line -> name]} {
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

# Flow settings
set settings {}
set config [open $root/flow/config.mk]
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
# Outline and starting utilization
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_x      [um [$core xMin]]
set core_y      [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict outline_aspect [expr {abs($aspect - 1.6) <= 0.01 && $core_width > $core_height}] \
  [format "core %.3f x %.3f um, %.3f:1, long side west to east" $core_width $core_height $aspect]

# The outline stays at the frozen RTL's, whatever the netlist
set outline_box [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set outline_set [format "%.3f %.3f %.3f %.3f" {*}[setting CORE_AREA]]
set die_box     [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set die_set     [format "%.3f %.3f %.3f %.3f" {*}[setting DIE_AREA]]
verdict outline_fixed [expr {$outline_box eq $outline_set && $die_box eq $die_set}] \
  "core $outline_box (setting $outline_set), die $die_box (setting $die_set)"

# Starting utilization counts the synthesized netlist's cells and macros by
# their LEF sizes, as the flow does when it sizes the core.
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
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
# The fixed outline was sized for 61%; a netlist that moves this by more than
# a point and a half calls for a new outline.
verdict start_utilization [expr {abs($utilization - 61.0) <= 1.5}] \
  [format "%.2f%% of the core, sized for 61%%" $utilization]

# ----------------------------------------------------------------------------
# Macros by column
# ----------------------------------------------------------------------------

# Positions as the floorplan computes them from the core and the macros
source [file join $root flow floorplan_geometry.tcl]
set geometry [floorplan_geometry $block]
set decoders $::env(CHECK_DECODERS)

# Each decoder has one input buffer and a window of eight macros, and the
# reorder buffer has eight banks.
set expected [dict create input $decoders window [expr {8 * $decoders}] reorder 8]
set roles    [floorplan_macros $block]
set by_role  [dict map {role entries} $roles { llength $entries }]
set netlist_macros 0
dict for {master_name count} $masters {
  if {[string match fakeram* $master_name]} {
    incr netlist_macros $count
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set count_ok [expr {[llength $macros] == $netlist_macros}]
foreach role {input window reorder} {
  if {[dict get $by_role $role] != [dict get $expected $role]} {
    set count_ok 0
  }
}
verdict macro_count $count_ok \
  "[llength $macros] placed, $netlist_macros in the netlist, by role $by_role for $decoders decoders"

set misplaced {}
foreach place [dict get $geometry places] {
  lassign $place inst x y orientation
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > 0.005 || abs([um [$box yMin]] - $y) > 0.005
      || [$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misplaced "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
  }
}
verdict macro_columns [expr {[llength $misplaced] == 0 && [llength [dict get $geometry places]] == [llength $macros]}] \
  "[expr {[llength $macros] - [llength $misplaced]}] of [llength $macros] on their column, row and orientation\
  in columns of [dict get $geometry per_column], fixed [lrange $misplaced 0 3]"

# Every macro stands on the south core edge or on another macro, one stack
# gap above it, and the clock spine strip above the columns stays clear
set floating {}
set column_top 0.0
set stack_gap  [expr {round($::floorplan_macro_gap * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set column_top [expr {max($column_top, [um [$box yMax]])}]
  if {[$box yMin] == [$core yMin]} {
    continue
  }
  set supported 0
  foreach other $macros {
    set below [$other getBBox]
    if {[$below yMax] + $stack_gap == [$box yMin] && [$below xMin] < [$box xMax] && [$box xMin] < [$below xMax]} {
      set supported 1
    }
  }
  if {!$supported} {
    lappend floating [$inst getName]
  }
}
set strip [expr {$core_y + $core_height - $column_top}]
verdict macro_south [expr {[llength $floating] == 0 && $strip >= $::floorplan_north_strip}] \
  [format "%d macros off the south edge and off a macro below %s, north strip %.2f um" \
  [llength $floating] [lrange $floating 0 3] $strip]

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

set overlaps 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# No two macros closer than the stack gap, so that their obstructions keep
# the spacing rules
set close {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $stack_gap} {
      lappend close [format "%s and %s %.3f um apart" [$first getName] [$second getName] [um [expr {max($dx, $dy)}]]]
    }
  }
}
verdict macro_spacing [expr {[llength $close] == 0}] \
  "[llength $close] macro pairs closer than [format %.3f $::floorplan_macro_gap] um [lrange $close 0 1]"

# Legality: inside the core, origin on the manufacturing grid and x on the
# site grid of the rows beside it, and fixed
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set outside {}
set off_grid {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {$x % $grid != 0 || $y % $grid != 0 || ([$box xMin] - [$core xMin]) % $site_step != 0} {
    lappend off_grid [format "%s at (%.3f, %.3f)" [$inst getName] [um $x] [um $y]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
verdict macro_inside_core [expr {[llength $outside] == 0}] \
  "[llength $outside] of [llength $macros] macros beyond the core [lrange $outside 0 3]"
verdict macro_grid [expr {[llength $off_grid] == 0}] \
  [format "%d macros off the %.3f um manufacturing grid or the %.3f um site grid %s" \
  [llength $off_grid] [um $grid] [um $site_step] [lrange $off_grid 0 3]]
verdict macro_fixed [expr {[llength $loose] == 0}] \
  "[llength $loose] of [llength $macros] macros not fixed [lrange $loose 0 3]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Halo: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [$box xMin]; set y_low [$box yMin]; set x_high [$box xMax]; set y_high [$box yMax]
  foreach halo_box $halo_boxes {
    lassign $halo_box left bottom right top
    if {$x_low < $right && $left < $x_high && $y_low < $top && $bottom < $y_high} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict macro_halo [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 3]"

# Soft blockages in the channel mouths
set mouths [dict get $geometry mouths]
set open_mouths 0
foreach mouth $mouths {
  lassign $mouth group x_low x_high y_low y_high
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([um [$box xMin]] - $x_low) < 0.01 && abs([um [$box xMax]] - $x_high) < 0.01
        && abs([um [$box yMax]] - $y_high) < 0.01 && abs([um [$box yMin]] - $y_low) < 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_mouths
  }
}
verdict channel_mouths [expr {$open_mouths == 0}] \
  "[expr {[llength $mouths] - $open_mouths}] of [llength $mouths] channel mouths under a soft blockage"

# Soft blockage over every macro and its keep-out
set keep_outs [floorplan_keep_outs $block]
set open_keep_outs {}
foreach keep_out $keep_outs {
  lassign $keep_out inst x_low y_low x_high y_high
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x_low && [$box yMin] <= $y_low
        && [$box xMax] >= $x_high && [$box yMax] >= $y_high} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_keep_outs [$inst getName]
  }
}
verdict macro_keep_out [expr {[llength $keep_outs] > 0 && [llength $open_keep_outs] == 0}] \
  [format "%d of %d macros under a soft blockage %.1f um beyond their edges %s" \
    [expr {[llength $keep_outs] - [llength $open_keep_outs]}] [llength $keep_outs] $::floorplan_keep_out \
    [lrange $open_keep_outs 0 2]]

# Pass-through stage 1 in the west band and stage 2 in the east band
set west_band [dict get $geometry west_band_edge]
set east_band [dict get $geometry east_band_edge]
set strays 0
set stage_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[string match {u_fabric_pipe.stage1_*} $name]} {
    incr stage_cells
    if {[um [$box xMax]] > $west_band} { incr strays }
  } elseif {[string match {u_fabric_pipe.out_*} $name]} {
    incr stage_cells
    if {[um [$box xMin]] < $east_band} { incr strays }
  }
}
verdict fabric_stages [expr {$stage_cells > 0 && $strays == 0}] \
  "$strays of $stage_cells pass-through stage flops outside their edge band"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

set west_ports  {s_axis_* fab_in_* scan_in*}
set east_ports  {m_axis_* fab_out_* scan_out*}
set north_ports {core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode}
set die_center  [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set wrong_pins  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge none
  foreach pattern $west_ports { if {[string match $pattern $name]} { set edge west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set edge east } }
  if {$name in $north_ports} { set edge north }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5"
                          && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_center) <= 20.0}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend wrong_pins "$name ($edge, $layer)"
  }
}
verdict pin_sides [expr {[llength $wrong_pins] == 0}] \
  "[llength $wrong_pins] signal pins off their edge or layer [lrange $wrong_pins 0 3]"

# ----------------------------------------------------------------------------
# Routing layers, supply and reserved tracks
# ----------------------------------------------------------------------------

# Layer ranges as the database holds them for the router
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
verdict supply_pins [expr {[dict size $supply_pins] == 1 && [dict exists $supply_pins M9]}] "pin shapes by layer: $supply_pins"

# Every supply pin of every instance on its net, and each supply net's
# shapes and pins in one piece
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
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict supply_grid_$net_name 0 "no net $net_name"
    continue
  }
  set error_file [file join [file dirname $::env(CHECK_DB)] check_power_grid_$net_name.rpt]
  file delete $error_file
  set status [catch {check_power_grid -net $net_name -error_file $error_file} result]
  set whole [expr {$status == 0 && $result == 1}]
  verdict supply_grid_$net_name $whole \
    [expr {$whole ? "shapes and pins of $net_name in one piece" : "$net_name in pieces: [lindex [split $result \n] 0], see $error_file"}]
}

# Reserved tracks, index 3 modulo 4 of the kit's grid on M6 and M7
proc reserved_centers {layer} {
  global block
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set centers {}
  for {set index 3} {$index < [llength $tracks]} {incr index 4} {
    lappend centers [lindex $tracks $index]
  }
  return $centers
}

# A shape's extent across the tracks, against every reserved centre within it
proc on_reserved {low high centers pitch first half} {
  set index [expr {int(ceil(double($low - $half - $first) / $pitch))}]
  if {$index < 0} { set index 0 }
  if {$index >= [llength $centers]} { return 0 }
  set center [lindex $centers $index]
  expr {$center - $half < $high && $center + $half > $low}
}

set power_layers {}
foreach layer_name {M6 M7} {
  set layer       [$tech findLayer $layer_name]
  set horizontal  [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half        [expr {[$layer getWidth] / 2}]
  set centers     [reserved_centers $layer]
  set first       [lindex $centers 0]
  set pitch       [expr {[lindex $centers 1] - $first}]

  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set full [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set full [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
    }
    if {$full && [lsearch -exact -integer $centers $center] >= 0} {
      incr obstructed
    }
  }
  verdict reserved_tracks_$layer_name [expr {$obstructed == [llength $centers]}] \
    "$obstructed of [llength $centers] reserved tracks obstructed across the die"

  # Supply wires and the via shapes that land on this layer
  set touching 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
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
        foreach box $boxes {
          incr shapes
          lassign $box x_low y_low x_high y_high
          if {$horizontal} {
            set hit [on_reserved $y_low $y_high $centers $pitch $first $half]
          } else {
            set hit [on_reserved $x_low $x_high $centers $pitch $first $half]
          }
          if {$hit} {
            incr touching
          }
        }
      }
    }
  }
  verdict reserved_power_$layer_name [expr {$touching == 0}] "$touching of $shapes supply shapes on reserved tracks"
}

# ----------------------------------------------------------------------------
# Scan flops and chain room
# ----------------------------------------------------------------------------

set plain_patterns [setting SCAN_PLAIN_INSTANCES]
set scan_enable    [[$block findBTerm scan_en] getNet]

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

set scan_flops   0
set plain_flops  {}
set stray_plain  {}
set loose_enable 0
set domains      {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {[source_net [[$inst findITerm SE] getNet]] ne [list $scan_enable 0]} {
      incr loose_enable
    }
    set clock_net [lindex [source_net [[$inst findITerm CLK] getNet]] 0]
    set clock [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}]
    dict incr domains $clock
  } elseif {$plain} {
    lappend plain_flops $name
  } else {
    lappend stray_plain "$name ($master_name)"
  }
}
verdict scan_swapped [expr {[llength $stray_plain] == 0 && [llength $plain_flops] == 4}] \
  "$scan_flops scan flops, [llength $plain_flops] synchronizer stages plain, [llength $stray_plain] others plain [lrange $stray_plain 0 3]"
verdict scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops whose SE is not fed by scan_en"

# Chains of the scan ports: 16 core and 2 fabric, at most 2,000 flops each
set core_chains   16
set fabric_chains 2
set chain_limit   2000
set core_room     [expr {$core_chains * $chain_limit}]
set fabric_room   [expr {$fabric_chains * $chain_limit}]
set core_flops    [expr {[dict exists $domains core_clk] ? [dict get $domains core_clk] : 0}]
set fabric_flops  [expr {[dict exists $domains fab_clk] ? [dict get $domains fab_clk] : 0}]
verdict scan_domains [expr {$core_flops + $fabric_flops == $scan_flops}] "flops by clock source: $domains"
verdict scan_room_core [expr {$core_flops <= $core_room}] \
  "$core_flops core flops for $core_chains chains of at most $chain_limit"
verdict scan_room_fabric [expr {$fabric_flops <= $fabric_room}] \
  "$fabric_flops fabric flops for $fabric_chains chains of at most $chain_limit"

# Stitched chains, traced back from each scan output
source [file join $root scripts scan_chains.tcl]
set chain_clocks {}
for {set index 0} {$index < $core_chains + $fabric_chains} {incr index} {
  lappend chain_clocks $index [expr {$index < $core_chains ? "core_clk" : "fab_clk"}]
}
set chains     [scan_trace $block [dict keys $chain_clocks]]
set broken     {}
set long       {}
set mixed      {}
set bad_ends   {}
set on_chain   [dict create]
set twice      0
set lengths    {}
dict for {index chain} $chains {
  lassign $chain flops start end clocks
  lappend lengths [llength $flops]
  if {$start ne "scan_in\[$index\]" || [llength $flops] == 0} {
    lappend broken "$index from $start"
  }
  if {[llength $flops] > $chain_limit} {
    lappend long "$index ([llength $flops])"
  }
  if {[dict keys $clocks] ne [list [dict get $chain_clocks $index]]} {
    lappend mixed "$index ($clocks)"
  }
  set last_plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $end]} {
      set last_plain 1
    }
  }
  if {$last_plain || $end ne [lindex $flops end]} {
    lappend bad_ends "$index ends on $end"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      incr twice
    }
    dict set on_chain $flop $index
  }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
verdict scan_chains [expr {[llength $broken] == 0}] \
  "[expr {[dict size $chains] - [llength $broken]}] of [dict size $chains] chains whole from scan_in to scan_out\
  of the same index [lrange $broken 0 3]"
verdict scan_chain_length [expr {[llength $long] == 0}] \
  "lengths [lsort -integer -unique $lengths], [llength $long] over $chain_limit [lrange $long 0 3]"
verdict scan_chain_clocks [expr {[llength $mixed] == 0}] \
  "[llength $mixed] chains off their clock or mixing clocks [lrange $mixed 0 3]"
verdict scan_chain_cover [expr {$off_chain == 0 && $twice == 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain, $twice twice"
verdict scan_chain_ends [expr {[llength $bad_ends] == 0}] \
  "[llength $bad_ends] chains ending on a synchronizer or on no scan flop [lrange $bad_ends 0 3]"

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
verdict slvt_share [expr {$slvt_share <= 25.0}] [format "%.1f%% of %d cells SLVT" $slvt_share $logic_cells]

# ----------------------------------------------------------------------------
# Placement padding beside cells of five or more signal pins
# ----------------------------------------------------------------------------

set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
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
