# ----------------------------------------------------------------------------
# macro_placement.tcl  SRAM columns from west to east
# ----------------------------------------------------------------------------

# Columns stand flush with the south core edge. Pins of the kit's SRAMs are on
# the west edge in R0 and on the east edge in MY. Offsets are from the core's
# lower left corner, in um.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

set input_buffer_x  61.75
set window_width    33.25
set window_height   84.0
set input_height    46.8
set tile_channel    24.0
set reorder_x       457.0
set reorder_width   16.72
set reorder_height  84.0
set reorder_channel 30.0

# Decoder and bank numbers are the generate indexes in the hierarchy name
proc hierarchy_indexes {name} {
  lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] { set index }
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list {*}[hierarchy_indexes [$inst getName]] [$inst getName]]
    }
  }
  lsort -dictionary $found
}

proc place_column_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Input buffer column, pins west, one macro per decoder from the south
foreach entry [macros_of $block fakeram7_64x256] {
  lassign $entry decoder name
  place_column_macro $name [expr {$core_x + $input_buffer_x}] \
    [expr {$core_y + $decoder * $input_height}] R0
}

# Decoder tiles, even banks east-facing and odd banks west-facing across a channel
set tile_x     [expr {$input_buffer_x + $window_width}]
set tile_width [expr {2 * $window_width + $tile_channel}]
foreach entry [macros_of $block fakeram7_256x256] {
  lassign $entry decoder bank name
  set x [expr {$core_x + $tile_x + $decoder * $tile_width}]
  set y [expr {$core_y + ($bank / 2) * $window_height}]
  if {$bank % 2 == 0} {
    place_column_macro $name $x $y MY
  } else {
    place_column_macro $name [expr {$x + $window_width + $tile_channel}] $y R0
  }
}

# Reorder buffer, bank pairs side by side across their channel
foreach entry [macros_of $block fakeram_256x128] {
  lassign $entry bank name
  set x [expr {$core_x + $reorder_x}]
  set y [expr {$core_y + ($bank / 2) * $reorder_height}]
  if {$bank % 2 == 0} {
    place_column_macro $name $x $y MY
  } else {
    place_column_macro $name [expr {$x + $reorder_width + $reorder_channel}] $y R0
  }
}

# Soft blockages in the mouths of the channels keep the placer clear of the
# wires that leave them to the north.
set mouth_depth 12.0
set column_top  [expr {$core_y + 4 * $window_height}]
set channels {}
for {set decoder 0} {$decoder < 4} {incr decoder} {
  set x [expr {$core_x + $tile_x + $decoder * $tile_width + $window_width}]
  lappend channels [list $x [expr {$x + $tile_channel}]]
}
set x [expr {$core_x + $reorder_x + $reorder_width}]
lappend channels [list $x [expr {$x + $reorder_channel}]]

foreach channel $channels {
  lassign $channel x_low x_high
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_low * $dbu)}] [expr {round(($column_top - $mouth_depth) * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($column_top * $dbu)}]]
  $blockage setSoft
}
puts "Macro placement: [llength $channels] channel mouths blocked"
