# ----------------------------------------------------------------------------
# top_share.tcl  M6 and M7 tracks of the top over the tile
# ----------------------------------------------------------------------------

# The top routes over the tile on the M6 and M7 tracks whose index in the
# kit's grid has one of TOP_SHARE_RESIDUES modulo 8, as the reserved tracks
# take residues 3 and 7. The tile obstructs those tracks on both layers
# across the die after the power grid, whose vias keep off them by their
# place (power_grid.tcl), so that its wires do not take them either. In MX
# residue r of the die's 2,751 M6 tracks lands
# where residue 6 - r would, so over a mirrored row the top routes on other
# tracks of its own grid, which it reads from the abstract.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set residues $::env(TOP_SHARE_RESIDUES)
foreach residue $residues {
  if {$residue < 0 || $residue > 7 || $residue % 4 == 3} {
    utl::error FLW 955 "Top's residue $residue of each eight tracks is not an unreserved one"
  }
}

foreach layer_name {M6 M7} {
  set layer      [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set grid       [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks     [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  set count 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {($index % 8) ni $residues} {
      continue
    }
    set center [lindex $tracks $index]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$center - $half_width}] [$die xMax] [expr {$center + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$center - $half_width}] [$die yMin] [expr {$center + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "Top share: $count $layer_name tracks of residues $residues modulo 8, of [llength $tracks]"
}
