# ----------------------------------------------------------------------------
# check_chameleon_dcmp4_floorplan.tcl  Placed top against its floorplan targets
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set root  $::env(DESIGN_ROOT)
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Open items: a miss listed in signoff/pending as check_floorplan.NAME is
# reported but does not fail, and a listed check that passes does.
set pending {}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chameleon_dcmp4\.check_floorplan\.(\w+)} $line -> name]} {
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

proc plain {name} {
  string map {\\ ""} $name
}

proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " [lrange $items 0 3]"
}

# Layout settings of the level, with make's ?= defaults
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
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

# The floorplan's own computation, from the same scripts as the flow, and
# the kit's views of the tile's SRAMs
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
}
set ::env(LEVEL_FLOW_DIR)  [file join $root flow chameleon_dcmp4]
set ::env(DESIGN_FLOW_DIR) [file join $root flow]
source [file join $::env(LEVEL_FLOW_DIR) floorplan_geometry.tcl]
source [file join $::env(LEVEL_FLOW_DIR) level_area.tcl]
set geometry [top_geometry $block]

# ----------------------------------------------------------------------------
# Outline and starting utilization over every level
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
verdict outline_aspect [expr {abs($aspect - 1.6) <= 0.01 && $core_width > $core_height}] \
  [format "core %.3f x %.3f um, %.3f:1, long side west to east" $core_width $core_height $aspect]

set outline_box [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set outline_set [format "%.3f %.3f %.3f %.3f" {*}[setting CORE_AREA]]
set die_box     [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set die_set     [format "%.3f %.3f %.3f %.3f" {*}[setting DIE_AREA]]
verdict outline_fixed [expr {$outline_box eq $outline_set && $die_box eq $die_set}] \
  "core $outline_box (setting $outline_set), die $die_box (setting $die_set)"

# The top's netlist holds the tiles as black boxes: the tiles' cells and
# SRAMs come from the tile's own synthesized netlist, once for each tile.
set tile_netlist [expr {[info exists ::env(CHECK_TILE_NETLIST)] ? $::env(CHECK_TILE_NETLIST) : \
  [file join $root build dcmp_decoder results 1_synth.v]}]
set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_decoder"} {
    lappend tile_insts $inst
  }
}
if {[catch {level_area $::env(CHECK_NETLIST)} top_area] || [catch {level_area $tile_netlist} tile_area]} {
  verdict start_utilization 0 "netlists not read: [expr {[info exists tile_area] ? $tile_area : $top_area}]"
} else {
  set cells  [expr {[dict get $top_area cells] + [llength $tile_insts] * [dict get $tile_area cells]}]
  set macros [expr {[dict get $top_area macros] + [llength $tile_insts] * [dict get $tile_area macros]}]
  set utilization [expr {100.0 * ($cells + $macros) / ($core_width * $core_height)}]
  # Sized for 61%; a netlist that moves this by more than a point and a half
  # calls for a new outline.
  verdict start_utilization [expr {abs($utilization - 61.0) <= 1.5 && [llength $tile_insts] == 4}] \
    [format "%.2f%% of the core, sized for 61%%: top cells %.0f um2 and SRAMs %.0f um2, %d tiles of %.0f um2\
    cells and %.0f um2 SRAMs (%d macros a tile)" $utilization [dict get $top_area cells] [dict get $top_area macros] \
    [llength $tile_insts] [dict get $tile_area cells] [dict get $tile_area macros] [dict get $tile_area macro_count]]
}

# ----------------------------------------------------------------------------
# Tiles, reorder columns and bands
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set misplaced {}
foreach place [dict get $geometry places] {
  lassign $place inst x y orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation
      || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend misplaced "[plain [$inst getName]] at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
  }
}
verdict macro_places [expr {[llength $misplaced] == 0 && [llength [dict get $geometry places]] == [llength $macros]
                             && [llength $macros] == 12}] \
  "[expr {[llength $macros] - [llength $misplaced]}] of [llength $macros] macros (4 tiles and 8 banks expected)\
  fixed at their place and orientation[examples $misplaced]"

# Tiles: the south row in R0 and the north row in MX, the even tiles north
set rows {}
foreach inst $tile_insts {
  regexp {g_decoder\[(\d+)\]} [plain [$inst getName]] -> index
  set box  [$inst getBBox]
  set want [expr {$index % 2 == 0 ? "MX" : "R0"}]
  set pair [expr {$index < 2 ? "west" : "east"}]
  if {[$inst getOrient] ne $want} {
    lappend rows "tile $index in [$inst getOrient]"
  }
  dict set tile_boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict tile_orientation [expr {[llength $rows] == 0 && [llength $tile_insts] == 4}] \
  "[llength $tile_insts] tiles, south row R0 and north row MX[examples $rows]"

# Every reserved M6 and M7 track of each tile's own grid, index 3 modulo 4
# counted from the tile's origin, lands on a reserved track of the block
proc reserved_set {layer} {
  global block
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set centers [dict create]
  for {set index 3} {$index < [llength $tracks]} {incr index 4} {
    dict set centers [lindex $tracks $index] 1
  }
  list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] $centers
}
set off_track {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  lassign [reserved_set $layer] offset pitch centers
  foreach inst $tile_insts {
    set master [$inst getMaster]
    set size   [expr {$horizontal ? [$master getHeight] : [$master getWidth]}]
    set box    [$inst getBBox]
    set low    [expr {$horizontal ? [$box yMin] : [$box xMin]}]
    set mirrored [expr {$horizontal ? [$inst getOrient] in {MX R180} : [$inst getOrient] in {MY R180}}]
    set missed 0
    for {set local [expr {$offset + 3 * $pitch}]} {$local < $size} {incr local [expr {4 * $pitch}]} {
      set global [expr {$mirrored ? $low + $size - $local : $low + $local}]
      if {![dict exists $centers $global]} {
        incr missed
      }
    }
    if {$missed > 0} {
      lappend off_track "[plain [$inst getName]] $layer_name: $missed"
    }
  }
}
verdict tile_reserved_tracks [expr {[llength $off_track] == 0 && [llength $tile_insts] == 4}] \
  "[llength $off_track] tiles whose reserved M6 or M7 tracks miss the block's[examples $off_track]"

# Bands and channel of the plan's floorplan: west band 40, middle column
# 27.6, east band 67.5 and channel 33.9 um, each within the grid's adjustments
set band_widths [list \
  west_band     [um [expr {[dict get $geometry west_x] - [$core xMin]}]] 40.0 1.0 \
  middle_column [um [expr {[lindex [dict get $geometry middle_column] 1] - [lindex [dict get $geometry middle_column] 0]}]] 27.6 1.5 \
  east_band     [um [expr {[lindex [dict get $geometry east_band] 1] - [lindex [dict get $geometry east_band] 0]}]] 67.5 2.0 \
  channel       [um [expr {[lindex [dict get $geometry channel] 1] - [lindex [dict get $geometry channel] 0]}]] 33.9 1.5]
set wrong_bands {}
set band_text {}
foreach {name width plan tolerance} $band_widths {
  lappend band_text [format "%s %.3f" $name $width]
  if {abs($width - $plan) > $tolerance} {
    lappend wrong_bands [format "%s %.3f against %.0f" $name $width $plan]
  }
}
verdict bands [expr {[llength $wrong_bands] == 0}] "[join $band_text {, }] um[examples $wrong_bands]"

# The east tiles stand a whole number of M9 strap periods east of the west
# tiles, so that each tile meets the straps at the same places
set supply_step [top_dbu $block $::top_supply_period]
set distance [expr {[dict get $geometry east_x] - [dict get $geometry west_x]}]
verdict tile_supply_period [expr {$distance % $supply_step == 0}] \
  [format "east tiles %.3f um east of the west tiles, %.3f strap periods" [um $distance] \
  [expr {double($distance) / $supply_step}]]

# Reorder banks: pin edges open onto their channel, none within two halos
# and four um of another macro or the core edge
set blocked {}
set reach [expr {round(8.0 * $dbu)}]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "dcmp_decoder"} {
    continue
  }
  set box  [$inst getBBox]
  set west [floorplan_pins_west [$inst getMaster]]
  if {[$inst getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  if {$west} {
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [$box xMin]
  } else {
    set x_low [$box xMax]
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
    lappend blocked [plain [$inst getName]]
  }
}
verdict bank_pins_open [expr {[llength $blocked] == 0}] \
  "[llength $blocked] reorder banks whose pin edge faces another macro or the core edge[examples $blocked]"

set overlaps 0
set outside {}
foreach first $macros {
  set a [$first getBBox]
  if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
    lappend outside [plain [$first getName]]
  }
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict macro_overlap [expr {$overlaps == 0 && [llength $outside] == 0}] \
  "$overlaps overlapping pairs, [llength $outside] macros beyond the core[examples $outside]"

# Halo: no standard cell within 2 um of a macro
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax]
        && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      lappend intruders [plain [$inst getName]]
      break
    }
  }
}
verdict macro_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 2 um of a macro[examples $intruders]"

# ----------------------------------------------------------------------------
# Units in their bands
# ----------------------------------------------------------------------------

set west_edge [dict get $geometry west_x]
set east_edge [lindex [dict get $geometry east_band] 0]
proc in_band {inst band} {
  global west_edge east_edge
  set box [$inst getBBox]
  if {$band eq "west"} {
    return [expr {[$box xMax] <= $west_edge}]
  }
  return [expr {[$box xMin] >= $east_edge}]
}

# Pass-through stage 1 and the parser with its ingress buffers in the west
# band, stage 2 and the output registers in the east band. The parser's side
# that drives the tiles' shared buses may reach into the channel between the
# west tiles, but no parser cell stands in the middle column or east of it.
set output_flops [dict create]
foreach bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set output_flops [$inst getName] $inst
      break
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match {u_fabric_pipe.stage1_*} $name]} {
    set group stage1
    set band west
  } elseif {[string match {u_fabric_pipe.out_*} $name]} {
    set group stage2
    set band east
  } elseif {[string match {u_parser.*} $name] && [string match SDFH* [[$inst getMaster] getName]]} {
    set group parser
    set band west
  } elseif {[dict exists $output_flops $name]} {
    set group outputs
    set band east
  } else {
    continue
  }
  dict incr counts "$group total"
  if {![in_band $inst $band]} {
    dict incr counts "$group astray"
  }
}
set column_edge [lindex [dict get $geometry middle_column] 0]
set beyond 0
foreach inst [$block getInsts] {
  if {[string match {u_parser.*} [$inst getName]] && [[$inst getBBox] xMax] > $column_edge} {
    incr beyond
  }
}
foreach {group band} {stage1 west stage2 east parser west outputs east} {
  set total  [expr {[dict exists $counts "$group total"] ? [dict get $counts "$group total"] : 0}]
  set astray [expr {[dict exists $counts "$group astray"] ? [dict get $counts "$group astray"] : 0}]
  if {$group eq "parser"} {
    verdict units_$group [expr {$total > 0 && $beyond == 0}] \
      "$astray of $total flops outside the $band band, in the channel between the west tiles,\
      $beyond parser cells in the middle column or east of it"
  } else {
    verdict units_$group [expr {$total > 0 && $astray == 0}] "$astray of $total flops outside the $band band"
  }
}

# Reset stages beside their units: within 20 um of the centre of its unit's flops
set far {}
foreach {stage unit} {u_parser_reset u_parser u_reorder_reset u_reorder} {
  set flop ""
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$stage.stage_q*" [$inst getName]]} {
      set flop $inst
    } elseif {[string match "$unit.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$flop eq "" || $count == 0} {
    lappend far "$stage missing"
    continue
  }
  lassign [$flop getLocation] x y
  set distance [um [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]
  lappend far_text [format "%s %.1f um" $stage $distance]
  if {$distance > 20.0} {
    lappend far [format "%s %.1f um" $stage $distance]
  }
}
verdict reset_stages [expr {[llength $far] == 0}] "from the centre of their unit's flops: [join $far_text {, }][examples $far]"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

set west_ports    {s_axis_* fab_in_* scan_in*}
set east_ports    {m_axis_* fab_out_* scan_out*}
set control_ports {core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode}
lassign [dict get $geometry channel] channel_low channel_high
set wrong_pins {}
set heights [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge none
  foreach pattern $west_ports { if {[string match $pattern $name]} { set edge west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set edge east } }
  if {$name in $control_ports} { set edge control }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  set box    [lindex [[lindex $pins 0] getBoxes] 0]
  set layer  [[$box getTechLayer] getName]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set heights $name $middle
  switch $edge {
    west    { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
    east    { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
    control { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4" && $middle > $channel_low && $middle < $channel_high}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend wrong_pins "$name ($edge, $layer)"
  }
}
verdict pin_sides [expr {[llength $wrong_pins] == 0}] \
  "[llength $wrong_pins] signal pins off their edge or layer, control pins on the west edge at the channel[examples $wrong_pins]"

# Pass-through bit k in and out at the same height
set pairs 0
set unaligned {}
dict for {name height} $heights {
  if {[regexp {^fab_in_(.*)$} $name -> rest]} {
    incr pairs
    set partner "fab_out_$rest"
    if {![dict exists $heights $partner] || [dict get $heights $partner] != $height} {
      lappend unaligned $name
    }
  }
}
verdict fabric_pins_aligned [expr {$pairs == 545 && [llength $unaligned] == 0}] \
  "$pairs pass-through inputs, [llength $unaligned] not level with their output[examples $unaligned]"

# ----------------------------------------------------------------------------
# Routing layers, supply and reserved tracks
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
verdict supply_pins [expr {[dict size $supply_pins] == 1 && [dict exists $supply_pins M9]}] "pin shapes by layer: $supply_pins"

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
      lappend unconnected "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] of $supply_count instance supply pins off VDD or VSS[examples $unconnected]"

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

# The top's M8 stays off the tiles, and every tile takes its supply at the
# same places of its own M8 pins: the M9 straps' vias over each tile, in the
# tile's own coordinates, are the same for all four
set m8_over 0
set via_places [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M8"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach inst $tile_insts {
          set box [$inst getBBox]
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set local_x [expr {$x - [$box xMin]}]
            set local_y [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $y : $y - [$box yMin]}]
            dict lappend via_places [$inst getName] "$net_name $local_x $local_y"
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
        foreach inst $tile_insts {
          set box [$inst getBBox]
          if {[$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax] && [$sbox yMin] < [$box yMax] && [$box yMin] < [$sbox yMax]} {
            incr m8_over
          }
        }
      }
    }
  }
}
set sets {}
foreach inst $tile_insts {
  set places [expr {[dict exists $via_places [$inst getName]] ? [lsort [dict get $via_places [$inst getName]]] : {}}]
  lappend sets $places
}
set same [expr {[llength [lsort -unique $sets]] == 1 && [llength [lindex $sets 0]] > 0}]
verdict tile_supply [expr {$m8_over == 0 && $same && [llength $tile_insts] == 4}] \
  "$m8_over top M8 shapes over a tile, [lmap places $sets { llength $places }] M9 to M8 vias on the tiles,\
  [expr {$same ? "the same places in each tile" : "not the same places in each tile"}]"

# Reserved tracks obstructed across the die, with no supply shape on them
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
foreach layer_name {M6 M7} {
  set layer      [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half       [expr {[$layer getWidth] / 2}]
  set centers    [reserved_centers $layer]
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
          set low  [expr {$horizontal ? $y_low : $x_low}]
          set high [expr {$horizontal ? $y_high : $x_high}]
          set index [expr {[lsearch -sorted -integer -bisect $centers [expr {$low - $half}]] + 1}]
          if {$index < [llength $centers] && [lindex $centers $index] - $half < $high} {
            incr touching
          }
        }
      }
    }
  }
  verdict reserved_tracks_$layer_name [expr {$obstructed == [llength $centers] && $touching == 0}] \
    "$obstructed of [llength $centers] reserved tracks obstructed across the die, $touching of $shapes supply shapes on them"
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------

set plain_patterns [setting SCAN_PLAIN_INSTANCES]
set scan_enable    [[$block findBTerm scan_en] getNet]
set scan_flops  0
set plain_flops {}
set stray_plain {}
set loose_enable 0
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

    # Back to scan_en through buffers, and through inverters in pairs, which
    # the repairs put in as buffers
    set enable [[$inst findITerm SE] getNet]
    set inverted 0
    for {set depth 0} {$depth < 100 && $enable ne "NULL" && $enable ne $scan_enable} {incr depth} {
      set driver [$enable getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [set driver_master [[[$driver getInst] getMaster] getName]]]} {
        break
      }
      if {[string match INV* $driver_master]} {
        set inverted [expr {!$inverted}]
      }
      set enable [[[$driver getInst] findITerm A] getNet]
    }
    if {$enable ne $scan_enable || $inverted} {
      incr loose_enable
    }
  } elseif {$plain} {
    lappend plain_flops $name
  } else {
    lappend stray_plain "$name ($master_name)"
  }
}
verdict scan_swapped [expr {[llength $stray_plain] == 0 && [llength $plain_flops] == 4}] \
  "$scan_flops scan flops, [llength $plain_flops] synchronizer stages plain, [llength $stray_plain] others plain[examples $stray_plain]"
verdict scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops whose SE is not fed by scan_en"

# Chains: scan_in and scan_out are 8 + 5 x 4 bits wide. Bits 0 to 5 are the
# top's core chains, 26 and 27 its fabric chains, and 6 + 5k + j runs through
# tile k's chain j. A tile chain's length is the tile's own, from its
# netlist, and the top's flops after it.
source [file join $root scripts scan_chains.tcl]
set chain_limit 2000
set tile_chains 5
set tile_flops 0
if {[file readable $tile_netlist]} {
  set file [open $tile_netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(DFF|SDF)\w*_ASAP7_75t_\w+\s} $line]} {
      incr tile_flops
    }
  }
  close $file
}
set tile_length [expr {($tile_flops + $tile_chains - 1) / $tile_chains}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports  [lsort -integer $ports]
set chains [scan_trace $block $ports]
set broken   {}
set long     {}
set mixed    {}
set on_chain [dict create]
set twice    0
set lengths  {}
set tile_by_index [dict create]
foreach inst $tile_insts {
  regexp {g_decoder\[(\d+)\]} [plain [$inst getName]] -> index
  dict set tile_by_index $index $inst
}
dict for {port chain} $chains {
  lassign $chain flops start end clocks
  if {$port >= 6 && $port < 26} {
    set tile_index [expr {($port - 6) / $tile_chains}]
    set bit        [expr {($port - 6) % $tile_chains}]
    set ok 0
    if {[dict exists $tile_by_index $tile_index]} {
      set tile [dict get $tile_by_index $tile_index]
      lassign [scan_source [[$tile findITerm "scan_in\[$bit\]"] getNet]] kind object
      set ok [expr {$start eq "[$tile getName]/scan_out\[$bit\]" && $kind eq "port" && [$object getName] eq "scan_in\[$port\]"}]
    }
    if {!$ok} {
      lappend broken "$port from $start"
    }
    set length [expr {$tile_length + [llength $flops]}]
    set clock_ok [expr {[llength $flops] == 0 || [dict keys $clocks] eq {core_clk}}]
  } else {
    set length [llength $flops]
    if {$start ne "scan_in\[$port\]" || $length == 0} {
      lappend broken "$port from $start"
    }
    set want [expr {$port >= 26 ? "fab_clk" : "core_clk"}]
    set clock_ok [expr {[dict keys $clocks] eq [list $want]}]
  }
  if {!$clock_ok} {
    lappend mixed "$port ($clocks)"
  }
  lappend lengths $length
  if {$length > $chain_limit} {
    lappend long "$port ($length)"
  }
  foreach flop $flops {
    if {[dict exists $on_chain $flop]} {
      incr twice
    }
    dict set on_chain $flop $port
  }
}
verdict scan_chains [expr {[llength $ports] == 28 && [llength $broken] == 0 && $tile_flops > 0}] \
  "[expr {[llength $ports] - [llength $broken]}] of [llength $ports] chains whole from scan_in to scan_out of the same\
  index, tile chains through their tile ([expr {$tile_flops > 0 ? "$tile_flops tile flops" : "no tile netlist"}])[examples $broken]"
verdict scan_chain_length [expr {[llength $long] == 0 && $tile_flops > 0}] \
  "lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength $long] over $chain_limit[examples $long]"
verdict scan_chain_clocks [expr {[llength $mixed] == 0}] "[llength $mixed] chains off their clock or mixing clocks[examples $mixed]"
verdict scan_chain_cover [expr {[dict size $on_chain] == $scan_flops && $twice == 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain, $twice twice"

# ----------------------------------------------------------------------------
# Threshold mix and padding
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
verdict slvt_share [expr {100.0 * $slvt_cells / $logic_cells <= 25.0}] \
  [format "%.1f%% of %d cells of the top SLVT" [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells]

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
