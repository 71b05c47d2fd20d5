# ----------------------------------------------------------------------------
# regions.tcl  Pass-through stages at their edges
# ----------------------------------------------------------------------------

# Stage 1 of the pass-through bus stays in the west band beside its input
# pins, and stage 2 in the east band beside its output pins, so that the bus
# crosses the die between the two register stages and not before or after them.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round(2.0 * $dbu)}]

set west_edge [expr {[$core xMin] + round(61.75 * $dbu) - $halo}]
set east_edge [expr {[$core xMin] + round((457.0 + 2 * 16.72 + 30.0) * $dbu) + $halo}]

proc band {block name x_low x_high pattern} {
  set core   [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region $name: $members cells"
}

band $block fabric_stage1 [$core xMin] $west_edge {u_fabric_pipe.stage1_*}
band $block fabric_stage2 $east_edge [$core xMax] {u_fabric_pipe.out_*}
