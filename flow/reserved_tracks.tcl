# ----------------------------------------------------------------------------
# reserved_tracks.tcl  Obstructions on every fourth M6 and M7 track
# ----------------------------------------------------------------------------

# Track index 3 modulo 4 of the kit's grid on M6 and M7 is kept for the chip's
# test and control routes. Each such track gets a routing obstruction of the
# layer's width across the whole die.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

foreach layer_name {M6 M7} {
  set layer      [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set grid       [$block findTrackGrid $layer]

  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }

  set count 0
  for {set index 3} {$index < [llength $tracks]} {incr index 4} {
    set center [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$center - $half_width}] [$die xMax] [expr {$center + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$center - $half_width}] [$die yMin] [expr {$center + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "Reserved tracks: $count on $layer_name"
}
