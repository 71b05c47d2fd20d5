# ----------------------------------------------------------------------------
# floorplan_geometry.tcl  Macro columns, channels and bands from the core
# ----------------------------------------------------------------------------

# Design values in um. Everything else follows from the core and the macros.
#
# The reorder channels hold the crossbar, the bank write registers and the
# page links. At 12 um the placer spilled them into the east band, and their
# bank nets then crossed the east column on M6, the only horizontal layer
# over a macro. The east band gives up the width that the channels take.
set ::floorplan_halo            2.0
set ::floorplan_north_strip     17.0
set ::floorplan_tile_channel    14.0
set ::floorplan_reorder_channel 18.0
set ::floorplan_east_band       18.0
set ::floorplan_least_west_band 30.0
set ::floorplan_mouth_depth     12.0

# Cells keep this far off every macro. It covers each channel between the
# columns whole (14 and 18 um), so that the channels carry only wires.
set ::floorplan_keep_out        10.0

# Macros stacked in a column or standing back to back keep twelve M4 tracks
# apart. Their obstructions cover M1 to M4 whole, so abutting macros break
# the spacing rules between them, and pins next to a corner lose their
# access. A whole number of tracks keeps the M4 pins of a stack on track.
set ::floorplan_macro_gap       0.576

proc floorplan_um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Keep-out box of each placed macro in database units, inside the core
proc floorplan_keep_outs {block} {
  set core   [$block getCoreArea]
  set margin [expr {round($::floorplan_keep_out * [$block getDbUnitsPerMicron])}]
  set boxes  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $inst \
      [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
      [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
  }
  return $boxes
}

# Column edges go up to the next site from the core's west edge
proc floorplan_snap {value origin site_width} {
  expr {$origin + ceil(($value - $origin) / $site_width - 1e-6) * $site_width}
}

# Side of a master's signal pins in R0, from the centres of their shapes
proc floorplan_pins_west {master} {
  set sum   0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  expr {$sum / $count < [$master getWidth] / 2.0}
}

# Orientation that turns a master's pin edge to the given side
proc floorplan_facing {master side} {
  set west [floorplan_pins_west $master]
  if {($side eq "west") == $west} {
    return R0
  }
  return MY
}

# Macros by role and generate index: input buffers and windows of each
# decoder, banks of the reorder buffer
proc floorplan_macros {block} {
  set roles [dict create input {} window {} reorder {}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name  [$inst getName]
    set plain [string map {\\ ""} $name]
    if {[regexp {g_decoder\[(\d+)\]\..*u_input_buffer} $plain -> decoder]} {
      dict lappend roles input [list $decoder $inst]
    } elseif {[regexp {g_decoder\[(\d+)\]\.(?:u_decoder\.)?u_engine\.g_bank\[(\d+)\]} $plain -> decoder bank]} {
      dict lappend roles window [list $decoder $bank $inst]
    } elseif {[regexp {u_reorder\.g_bank\[(\d+)\]} $plain -> bank]} {
      dict lappend roles reorder [list $bank $inst]
    } else {
      utl::error FLW 910 "Macro $name has no place in the floorplan"
    }
  }
  dict for {role entries} $roles {
    dict set roles $role [lsort -dictionary $entries]
  }
  return $roles
}

# One group of banks facing its channel. The two outer columns hold up to
# per_column banks each, even banks west with pins east and odd banks east
# with pins west. Banks beyond them stand in a centre column, flush south
# between two channels, the lower one facing the west column and the next
# the east one, so that every pin edge opens onto the group's channel.
proc floorplan_group {banks per_column} {
  set count  [llength $banks]
  set outer  [expr {min($count, 2 * $per_column)}]
  set centre [expr {$count - $outer}]
  if {$centre > $per_column} {
    utl::error FLW 911 "$count banks do not fit three columns of $per_column"
  }
  set west {}
  set east {}
  set middle {}
  for {set index 0} {$index < $outer} {incr index} {
    if {$index % 2 == 0} {
      lappend west [lindex $banks $index]
    } else {
      lappend east [lindex $banks $index]
    }
  }
  for {set index $outer} {$index < $count} {incr index} {
    lappend middle [lindex $banks $index]
  }
  list $west $middle $east
}

proc floorplan_geometry {block} {
  set core        [$block getCoreArea]
  set core_x      [floorplan_um $block [$core xMin]]
  set core_y      [floorplan_um $block [$core yMin]]
  set core_width  [floorplan_um $block [$core dx]]
  set core_height [floorplan_um $block [$core dy]]
  set site_width  [floorplan_um $block [[[lindex [$block getRows] 0] getSite] getWidth]]
  set roles       [floorplan_macros $block]

  # Decoder tiles and the reorder buffer as lists of instances
  set decoders [lsort -integer -unique [lmap entry [dict get $roles input] { lindex $entry 0 }]]
  set groups {}
  foreach decoder $decoders {
    set banks {}
    foreach entry [dict get $roles window] {
      if {[lindex $entry 0] == $decoder} {
        lappend banks [lindex $entry 2]
      }
    }
    lappend groups [list tile$decoder $::floorplan_tile_channel $banks]
  }
  lappend groups [list reorder $::floorplan_reorder_channel \
    [lmap entry [dict get $roles reorder] { lindex $entry 1 }]]

  # Column height from the core height less the clock spine strip
  set column_room [expr {$core_height - $::floorplan_north_strip}]
  set window      [[lindex [lindex $groups 0] 2 0] getMaster]
  set per_column  [expr {int(floor(($column_room + $::floorplan_macro_gap) \
    / ([floorplan_um $block [$window getHeight]] + $::floorplan_macro_gap)))}]

  # Widths from west to east, the west band taking what is left
  set inputs       [lmap entry [dict get $roles input] { lindex $entry 1 }]
  set input_master [[lindex $inputs 0] getMaster]
  set used_width   [floorplan_um $block [$input_master getWidth]]
  set layouts {}
  foreach group $groups {
    lassign $group name channel banks
    set bank_width [floorplan_um $block [[[lindex $banks 0] getMaster] getWidth]]
    set layout     [floorplan_group $banks $per_column]
    set columns    [expr {[llength [lindex $layout 1]] > 0 ? 3 : 2}]
    set width      [expr {$columns * $bank_width + ($columns - 1) * $channel}]
    set used_width [expr {$used_width + $::floorplan_macro_gap + $width}]
    lappend layouts [list $name $channel $bank_width $width $layout]
  }
  set west_band [expr {$core_width - $used_width - $::floorplan_east_band}]
  set west_band [expr {floor($west_band / $site_width) * $site_width}]
  if {$west_band < $::floorplan_least_west_band} {
    utl::error FLW 912 [format "West band of %.2f um, under %.1f" $west_band $::floorplan_least_west_band]
  }

  # Input buffer column, pins west towards the front ends
  set places {}
  set x [expr {$core_x + $west_band}]
  set y $core_y
  foreach inst $inputs {
    lappend places [list $inst $x $y [floorplan_facing [$inst getMaster] west]]
    set y [expr {$y + [floorplan_um $block [[$inst getMaster] getHeight]] + $::floorplan_macro_gap}]
  }
  set west_band_edge $x
  set x [expr {$x + [floorplan_um $block [$input_master getWidth]]}]

  # Tiles and the reorder buffer, each two rows from its western neighbour
  set mouths  {}
  set columns {}
  foreach layout $layouts {
    lassign $layout name channel bank_width width columns_of_group
    lassign $columns_of_group west middle east
    set x          [floorplan_snap [expr {$x + $::floorplan_macro_gap}] $core_x $site_width]
    set group_x    $x
    set column_top $core_y
    set sequence   [list $west east]
    if {[llength $middle] > 0} {
      lappend sequence $middle centre
    }
    lappend sequence $east west
    foreach {column side} $sequence {
      if {$x > $group_x} {
        set x [expr {$x + $channel}]
      }
      set x [floorplan_snap $x $core_x $site_width]
      set y $core_y
      set index 0
      foreach inst $column {
        if {$side eq "centre"} {
          set facing [expr {$index % 2 == 0 ? "west" : "east"}]
        } else {
          set facing $side
        }
        lappend places [list $inst $x $y [floorplan_facing [$inst getMaster] $facing]]
        set y [expr {$y + [floorplan_um $block [[$inst getMaster] getHeight]] + $::floorplan_macro_gap}]
        incr index
      }
      set y          [expr {$y - $::floorplan_macro_gap}]
      set column_top [expr {max($column_top, $y)}]
      lappend columns [list $name $side $x $y [llength $column]]
      set x [expr {$x + $bank_width}]
    }
    lappend mouths [list $name [expr {$group_x + $bank_width}] [expr {$x - $bank_width}] \
      [expr {$column_top - $::floorplan_mouth_depth}] $column_top]
  }
  set east_band_edge $x

  dict create core [list $core_x $core_y $core_width $core_height] per_column $per_column \
    west_band $west_band west_band_edge $west_band_edge east_band_edge $east_band_edge \
    places $places mouths $mouths columns $columns decoders [llength $decoders]
}
