# ----------------------------------------------------------------------------
# floorplan_geometry.tcl  Macro columns and channels of the decoder tile
# ----------------------------------------------------------------------------

# Site snapping, pin sides and orientations as in the flat block
source [file join $::env(DESIGN_FLOW_DIR) floorplan_geometry.tcl]

# Design values in um. Everything else follows from the core and the macros.
#
# The input buffer stands flush with the west and south core edges, pins
# east, and faces the front region, which holds the front end. The windows
# stand in four columns of two banks, A and B facing each other across the
# west engine channel and C and D across the east one, so that every bank's
# pins open onto a channel of the copy engine. B and C stand back to back,
# and D against the east core edge, since the east pins are on M6, which
# crosses it. A first floorplan turned A towards the front region and D
# towards an east band, and the global route found 3,991 nets to cross the
# columns around the engine channel with 3,034 M6 tracks for them. Every row
# beside a macro is at least 14 um long between the halos.
set ::tile_front_region   18.1
set ::tile_west_channel   24.0
set ::tile_least_row      14.0

# The south bank of each window column stands mirrored about x, so that its
# read pins lie along its north edge, beside the north bank's read pins. The
# copy and drain selects of a channel read all four of its banks, and the
# read pins of a channel then span 74 um of its height instead of 121 um. A
# mirrored bank is lifted by the part of an M4 pitch that brings its pins
# back onto the M4 tracks.
set ::tile_mirrored_rows {0}
set ::tile_mirrored_columns {A B C D}

proc tile_mirror_lift {block master} {
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set lift [expr {([$box yMin] + [$box yMax] - [$master getHeight]) % $pitch}]
    return [floorplan_um $block [expr {$lift < 0 ? $lift + $pitch : $lift}]]
  }
  return 0.0
}

# Macros by role: the input buffer, and the window banks by index
proc tile_macros {block} {
  set input  {}
  set window {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_frontend\..*u_input_buffer} $name]} {
      lappend input $inst
    } elseif {[regexp {^u_engine\.g_bank\[(\d+)\]} $name -> bank]} {
      lappend window [list $bank $inst]
    } else {
      utl::error FLW 950 "Macro $name has no place in the tile's floorplan"
    }
  }
  if {[llength $input] != 1 || [llength $window] != 8} {
    utl::error FLW 951 "Tile with [llength $input] input buffers and [llength $window] window banks, not 1 and 8"
  }
  list [lindex $input 0] [lmap entry [lsort -integer -index 0 $window] { lindex $entry 1 }]
}

proc tile_geometry {block} {
  set core       [$block getCoreArea]
  set core_x     [floorplan_um $block [$core xMin]]
  set core_y     [floorplan_um $block [$core yMin]]
  set core_right [floorplan_um $block [$core xMax]]
  set core_top   [floorplan_um $block [$core yMax]]
  set site_width [floorplan_um $block [[[lindex [$block getRows] 0] getSite] getWidth]]
  set halo       $::floorplan_halo
  set gap        $::floorplan_macro_gap
  lassign [tile_macros $block] input banks
  set width      [floorplan_um $block [[[lindex $banks 0] getMaster] getWidth]]
  set height     [floorplan_um $block [[[lindex $banks 0] getMaster] getHeight]]
  set input_width [floorplan_um $block [[$input getMaster] getWidth]]

  # Columns west to east: name, x, pin side, macros from the south. The even
  # banks face the west engine channel and the odd ones the east one, as the
  # copy engine's read selects are built by bank parity: each lane's select
  # then stays in one channel, and only the odd lane's word, the odd drain
  # word and the row write cross between the channels. D's west edge is snapped down
  # to the site grid, so that it ends within one site of the core's east edge.
  set input_x  $core_x
  set a_x      [floorplan_snap [expr {$input_x + $input_width + $::tile_front_region}] $core_x $site_width]
  set b_x      [floorplan_snap [expr {$a_x + $width + $::tile_west_channel}] $core_x $site_width]
  set c_x      [floorplan_snap [expr {$b_x + $width + $gap}] $core_x $site_width]
  set d_x      [expr {$core_x + floor(($core_right - $width - $core_x) / $site_width + 1e-6) * $site_width}]
  set columns [list \
    [list input $input_x east [list $input]] \
    [list A $a_x east [list [lindex $banks 0] [lindex $banks 2]]] \
    [list B $b_x west [list [lindex $banks 4] [lindex $banks 6]]] \
    [list C $c_x east [list [lindex $banks 1] [lindex $banks 3]]] \
    [list D $d_x west [list [lindex $banks 5] [lindex $banks 7]]]]

  # Rows beside the macros, between the halos
  foreach {region room} [list front [expr {$a_x - $input_x - $input_width - 2 * $halo}] \
                             west [expr {$b_x - $a_x - $width - 2 * $halo}] \
                             east [expr {$d_x - $c_x - $width - 2 * $halo}]] {
    if {$room < $::tile_least_row} {
      utl::error FLW 952 [format "Rows of %.2f um in the %s region, under %.1f" $room $region $::tile_least_row]
    }
  }

  # Places, flush with the south core edge
  set places {}
  set column_top $core_y
  foreach column $columns {
    lassign $column name x side macros
    set y $core_y
    set row 0
    set m4_pitch [floorplan_um $block [[[ord::get_db_tech] findLayer M4] getPitch]]
    foreach inst $macros {
      set orientation [floorplan_facing [$inst getMaster] $side]
      set lift 0.0
      if {$name in $::tile_mirrored_columns && $row in $::tile_mirrored_rows} {
        set orientation [dict get {R0 MX MY R180} $orientation]
        set lift [tile_mirror_lift $block [$inst getMaster]]
      }
      lappend places [list $inst $x [expr {$y + $lift}] $orientation $name]
      set y [expr {$y + $lift + [floorplan_um $block [[$inst getMaster] getHeight]] + $gap}]
      if {$lift > 0} {
        set y [expr {$y + $m4_pitch - $lift}]
      }
      incr row
    }
    set column_top [expr {max($column_top, $y - $gap)}]
  }
  if {$core_top - $column_top < 2 * $halo} {
    utl::error FLW 953 [format "Window columns reach %.3f um, within two halos of the core top %.3f" $column_top $core_top]
  }

  # Channel mouths at the columns' north end
  set depth $::floorplan_mouth_depth
  set mouths [list \
    [list west [expr {$a_x + $width}] $b_x [expr {$column_top - $depth}] $column_top] \
    [list east [expr {$c_x + $width}] $d_x [expr {$column_top - $depth}] $column_top]]

  dict create core [list $core_x $core_y $core_right $core_top] places $places columns $columns \
    mouths $mouths column_top $column_top east_channel [expr {$d_x - $c_x - $width}] \
    input_top [expr {$core_y + [floorplan_um $block [[$input getMaster] getHeight]]}]
}
