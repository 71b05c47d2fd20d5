# ----------------------------------------------------------------------------
# floorplan_geometry.tcl  Tile rows, bands and reorder columns of the top
# ----------------------------------------------------------------------------

# Design values in um. Everything else follows from the core, the tile's
# abstract and the macros.
#
# The tiles are 13.824 um wider than planned. The west band gives up 5 um
# and the reorder gap 2 um, and the middle column stays wide enough for the
# top's global route: the east pair stands 18 steps of 15.36 um east of the
# west pair, which leaves 27.648 um. At 17 steps (12.288 um) the route ended
# 855 gcell edges short of tracks beside the west tiles' east edges.
set ::top_west_band       40.0
set ::top_middle_column   27.6
set ::top_reorder_channel 16.0

# The east tiles' outputs leave their east edges facing the reorder buffer's
# west column. With 4 um between them the global route overflowed there by
# up to eight times what detailed routing can fill, so the gap gives the
# pins' wires room to turn and climb over the column. A 4 um gap with a
# 22 um channel, tried once the pins were on M6, overflowed at the tiles'
# edges instead.
set ::top_reorder_gap     8.0

# The M9 straps of each rail stand 5.12 um apart, and the east tiles stand a
# whole number of strap periods east of the west tiles, so that every tile
# meets the straps at the same places of its own M8 pins.
set ::top_supply_period   5.12

# Stacked SRAMs keep twelve M4 tracks apart, as in the flat block
set ::top_macro_gap       0.576

# Column facing and pin sides of the SRAM views
source [file join $::env(DESIGN_FLOW_DIR) floorplan_geometry.tcl]

proc top_um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc top_dbu {block value} {
  expr {round($value * [$block getDbUnitsPerMicron])}
}

# Offset and pitch of the kit's track grid of a layer across its direction
proc top_track_rule {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# A tile's tracks lie on the kit's grid from its own origin. Placed at
# position with its extent size, mirrored or not, a track at local offset
# lands at position + offset or position + size - offset. The reserved tracks
# (index 3 modulo 4) land on the block's reserved tracks when the position
# meets this residue modulo four pitches, and every track of a layer lands on
# a track when it meets the second residue modulo one pitch.
proc top_track_residues {block layer_name size mirrored} {
  lassign [top_track_rule $block $layer_name] offset pitch
  set period [expr {4 * $pitch}]
  if {$mirrored} {
    set reserved [expr {(2 * ($offset + 3 * $pitch) - $size) % $period}]
    set every    [expr {(2 * $offset - $size) % $pitch}]
  } else {
    set reserved 0
    set every    0
  }
  list $period [expr {($reserved + $period) % $period}] $pitch [expr {($every + $pitch) % $pitch}]
}

# Nearest position to target, searched upwards or downwards in database
# units, that meets every required residue, and the preferred ones too if
# any such position lies within the window
proc top_aligned {target direction required preferred window} {
  set step [expr {$direction eq "up" ? 1 : -1}]
  set fallback ""
  for {set distance 0} {$distance <= $window} {incr distance} {
    set position [expr {$target + $step * $distance}]
    set fits 1
    foreach {modulus residue} $required {
      if {$position % $modulus != $residue} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    if {$fallback eq ""} {
      set fallback $position
    }
    set preferred_fits 1
    foreach {modulus residue} $preferred {
      if {$position % $modulus != $residue} {
        set preferred_fits 0
      }
    }
    if {$preferred_fits} {
      return [list $position 1]
    }
  }
  if {$fallback eq ""} {
    utl::error FLW 950 "No position near $target meets the track residues $required"
  }
  list $fallback 0
}

# M5 strap centres of the power grid, each rail 6 periods of four M7 tracks
# apart, the first on the track of index 1 modulo 4 past the core's west
# edge, the other rail two periods east: {first pitch other}
proc top_m5_straps {block} {
  set core   [$block getCoreArea]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
  set period [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set free   [lindex $tracks 1]
  set first  [expr {$free + (([$core xMin] + [top_dbu $block 1.0] - $free + $period - 1) / $period) * $period}]
  list $first [expr {6 * $period}] [expr {2 * $period}]
}

# A column of SRAMs at x whose M4 supply rails end within a strap's reach of
# an M5 strap centre would get a strap over a sliver of its rails, too narrow
# for a via. Such a column moves east by whole sites until its rail ends are
# clear.
proc top_clear_of_straps {block master x site} {
  lassign [top_m5_straps $block] first pitch other
  set reach [top_dbu $block 0.12]
  set ends {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend ends [$box xMin] [$box xMax]
        }
      }
    }
  }
  set low  [tcl::mathfunc::min {*}$ends]
  set high [tcl::mathfunc::max {*}$ends]
  for {set shift 0} {$shift < 40} {incr shift} {
    set column [expr {$x + $shift * $site}]
    set clear 1
    foreach edge [list [expr {$column + $low}] [expr {$column + $high}] \
                     [expr {$column + [$master getWidth] - $high}] [expr {$column + [$master getWidth] - $low}]] {
      foreach phase [list 0 $other] {
        set offset [expr {($edge - $first - $phase) % $pitch}]
        if {$offset < $reach || $pitch - $offset < $reach} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $column
    }
  }
  utl::error FLW 956 "No column position near [top_um $block $x] um clear of the M5 straps"
}

# The top's M6 over a tile: the tracks of the tile's own M6 grid that its
# abstract leaves open along the whole width, less the reserved ones (index
# 3 modulo 4). The share is either a band of the tile's height or one track
# of each four-track period, and the tile decides it, so it is read from the
# abstract. Returns {low high count}, the lowest and highest such track from
# the tile's origin and their number.
proc top_tile_band {master} {
  set tech   [ord::get_db_tech]
  set layer  [$tech findLayer M6]
  set half   [expr {[$layer getWidth] / 2}]
  lassign [top_track_rule [ord::get_db_block] M6] offset pitch
  set offset [expr {$offset % $pitch}]
  set spans {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend spans [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set low  ""
  set high ""
  set count 0
  set span_index 0
  set last [expr {([$master getHeight] - $offset) / $pitch}]
  for {set track 0} {$track <= $last} {incr track} {
    set y [expr {$offset + $track * $pitch}]
    while {$span_index < [llength $spans] && [lindex $spans $span_index 1] <= $y} {
      incr span_index
    }
    set covered 0
    for {set index $span_index} {$index < [llength $spans] && [lindex $spans $index 0] < $y} {incr index} {
      if {[lindex $spans $index 1] > $y} {
        set covered 1
        break
      }
    }
    if {$covered || $track % 4 == 3} {
      continue
    }
    if {$low eq ""} {
      set low $y
    }
    set high $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 957 "The tile's abstract leaves the top no M6 track"
  }
  list $low $high $count
}

# Tiles by generate index and the reorder buffer's banks
proc top_macros {block} {
  set tiles {}
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_decoder\[(\d+)\]\.u_decoder$} $name -> index]} {
      lappend tiles [list $index $inst]
    } elseif {[regexp {u_reorder\..*g_bank\[(\d+)\]} $name -> index]} {
      lappend banks [list $index $inst]
    } else {
      utl::error FLW 951 "Macro $name has no place in the top's floorplan"
    }
  }
  list [lsort -integer -index 0 $tiles] [lsort -integer -index 0 $banks]
}

proc top_geometry {block} {
  set core   [$block getCoreArea]
  set dbu    [$block getDbUnitsPerMicron]
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [top_macros $block] tiles banks
  if {[llength $tiles] != 4} {
    utl::error FLW 952 "[llength $tiles] decoder tiles, the floorplan has places for four"
  }
  set tile_master [[lindex $tiles 0 1] getMaster]
  set tile_width  [$tile_master getWidth]
  set tile_height [$tile_master getHeight]

  # Rows: the south row flush with the core's south edge in R0, the north row
  # flush with its north edge in MX. Each keeps the tile's reserved M6
  # tracks on the block's and, where it can, its M4 pins on the M4 tracks.
  set window [top_dbu $block 2.0]
  lassign [top_track_residues $block M6 $tile_height 0] period6 reserved6
  lassign [top_track_residues $block M4 $tile_height 0] -> -> pitch4 every4
  lassign [top_aligned [$core yMin] up [list $period6 $reserved6] [list $pitch4 $every4] $window] south_y south_pins
  lassign [top_track_residues $block M6 $tile_height 1] period6 reserved6
  lassign [top_track_residues $block M4 $tile_height 1] -> -> pitch4 every4
  lassign [top_aligned [expr {[$core yMax] - $tile_height}] down \
    [list $period6 $reserved6] [list $pitch4 $every4] $window] north_y north_pins

  # Columns: the west pair after the west band, the east pair a whole number
  # of supply periods further, about a middle column beyond the west pair.
  # Both keep the reserved M7 tracks and the M5 pins on the block's tracks.
  lassign [top_track_residues $block M7 $tile_width 0] period7 reserved7
  lassign [top_track_residues $block M5 $tile_width 0] -> -> pitch5 every5
  lassign [top_aligned [expr {[$core xMin] + [top_dbu $block $::top_west_band]}] up \
    [list $period7 $reserved7] [list $pitch5 $every5] $window] west_x west_pins
  set supply_period [top_dbu $block $::top_supply_period]
  set step [expr {$period7 * $supply_period / [gcd $period7 $supply_period]}]
  set step [expr {$pitch5 * $step / [gcd $pitch5 $step]}]
  set pair_distance [expr {$tile_width + [top_dbu $block $::top_middle_column]}]
  set east_x [expr {$west_x + round(double($pair_distance) / $step) * $step}]

  # Places by generate index: tiles 0 and 1 are the west pair, the even ones
  # north
  set places {}
  foreach entry $tiles {
    lassign $entry index inst
    set x [expr {$index < 2 ? $west_x : $east_x}]
    if {$index % 2 == 0} {
      lappend places [list $inst $x $north_y MX]
    } else {
      lappend places [list $inst $x $south_y R0]
    }
  }

  # Reorder buffer: two columns of four around the crossbar channel, even
  # banks west with pins east, odd banks east with pins west. Each column
  # stands as two banks flush south and two flush north, so that the break
  # between them faces the tiles' channel: the channel's wires into the
  # band then run straight on east at their height, where a whole column
  # would have made them spread up and down to cross it.
  set bank_master [[lindex $banks 0 1] getMaster]
  set bank_width  [$bank_master getWidth]
  set bank_height [$bank_master getHeight]
  set gap         [top_dbu $block $::top_macro_gap]
  set reorder_x   [expr {$east_x + $tile_width + [top_dbu $block $::top_reorder_gap]}]
  set reorder_x   [expr {[$core xMin] + (($reorder_x - [$core xMin] + $site - 1) / $site) * $site}]
  set reorder_x   [top_clear_of_straps $block $bank_master $reorder_x $site]
  set channel_x   [expr {$reorder_x + $bank_width}]
  set east_column [expr {$channel_x + [top_dbu $block $::top_reorder_channel]}]
  set east_column [expr {[$core xMin] + (($east_column - [$core xMin] + $site - 1) / $site) * $site}]
  set east_column [top_clear_of_straps $block $bank_master $east_column $site]

  # The north pair keeps its M4 pins on the same track grid as the south
  # pair, a whole number of M4 pitches from the core's south edge
  lassign [top_track_rule $block M4] -> pitch4
  set north_stack [expr {[$core yMax] - 2 * $bank_height - $gap}]
  set north_stack [expr {[$core yMin] + (($north_stack - [$core yMin]) / $pitch4) * $pitch4}]
  set per_side    [expr {[llength $banks] / 2}]
  set rows [dict create west 0 east 0]
  foreach entry $banks {
    lassign $entry index inst
    set side [expr {$index % 2 == 0 ? "west" : "east"}]
    set row  [dict get $rows $side]
    set x    [expr {$side eq "west" ? $reorder_x : $east_column}]
    if {$row < $per_side / 2} {
      set y [expr {[$core yMin] + $row * ($bank_height + $gap)}]
    } else {
      set y [expr {$north_stack + ($row - $per_side / 2) * ($bank_height + $gap)}]
    }
    set facing [expr {$side eq "west" ? "east" : "west"}]
    lappend places [list $inst $x $y [floorplan_facing $bank_master $facing]]
    dict incr rows $side
  }
  set column_top [expr {[$core yMin] + 2 * $bank_height + $gap}]
  set east_strip [expr {$east_column + $bank_width}]
  if {$east_strip >= [$core xMax]} {
    utl::error FLW 953 [format "Reorder columns end at %.3f um, beyond the core" [top_um $block $east_strip]]
  }

  # West-east corridors of the top: the band over the south row, the
  # channel and the band over the north row, mirrored
  lassign [top_tile_band $tile_master] band_low band_high
  set corridors [list \
    [list [expr {$south_y + $band_low}] [expr {$south_y + $band_high}]] \
    [list [expr {$south_y + $tile_height}] $north_y] \
    [list [expr {$north_y + $tile_height - $band_high}] [expr {$north_y + $tile_height - $band_low}]]]

  dict create \
    corridors $corridors \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    tile_size [list $tile_width $tile_height] \
    west_x $west_x east_x $east_x south_y $south_y north_y $north_y \
    pins_on_tracks [list west $west_pins south $south_pins north $north_pins] \
    channel [list [expr {$south_y + $tile_height}] $north_y] \
    middle_column [list [expr {$west_x + $tile_width}] $east_x] \
    west_band [list [$core xMin] $west_x] \
    east_band [list [expr {$east_x + $tile_width}] [$core xMax]] \
    reorder [list $reorder_x $channel_x $east_column $east_strip $column_top $north_stack] \
    places $places
}

proc gcd {a b} {
  while {$b != 0} {
    set next [expr {$a % $b}]
    set a $b
    set b $next
  }
  return $a
}
