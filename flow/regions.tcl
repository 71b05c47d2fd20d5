# ----------------------------------------------------------------------------
# regions.tcl  Pass-through stages at their edges
# ----------------------------------------------------------------------------

# Stage 1 of the pass-through bus stays at the west edge beside its input
# pins, and stage 2 at the east edge beside its output pins, so that the bus
# crosses the die between the two register stages and not before or after them.
#
# The placer keeps every other cell out of a region, so each region is only
# a strip along its edge, as wide as its flops need at region_density and at
# least three of the widest with their padding. The rest of each edge band is
# left to the parser and front ends in the west and the release logic and
# output registers in the east.
source [file join $::env(DESIGN_FLOW_DIR) floorplan_geometry.tcl]

set block          [ord::get_db_block]
set core           [$block getCoreArea]
set region_density 0.5
set site_width     [[[lindex [$block getRows] 0] getSite] getWidth]

proc band {block name edge pattern density site_width} {
  set core    [$block getCoreArea]
  set members {}
  set area    0.0
  set widest  0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area   [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      set widest [expr {max($widest, [$master getWidth])}]
    }
  }
  set width [expr {max($area / $density / [$core dy], 3 * ($widest + 2 * $site_width))}]
  set width [expr {int(ceil($width / $site_width)) * $site_width}]
  if {$edge eq "west"} {
    set x_low  [$core xMin]
    set x_high [expr {[$core xMin] + $width}]
  } else {
    set x_low  [expr {[$core xMax] - $width}]
    set x_high [$core xMax]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in a strip of %.3f um" $name [llength $members] \
    [floorplan_um $block $width]]
}

band $block fabric_stage1 west {u_fabric_pipe.stage1_*} $region_density $site_width
band $block fabric_stage2 east {u_fabric_pipe.out_*} $region_density $site_width
