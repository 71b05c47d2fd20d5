# ----------------------------------------------------------------------------
# pre_cts.tcl  Tile clock tree: region drivers and gate places
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_cts.tcl]

# Regions of the tile
#
# The macro columns split the tile into the west band and the engine
# channels between them. Left to itself, the tree builder drew leaf
# clusters across the columns: one buffer in the east channel drove leaves
# in the middle channel over 135 um of wire, and those registers ended up
# the latest of the tile. Each clock net that reaches more than one region
# therefore gets one driver for each region, placed at the centre of that
# region's sinks, and the builder grows the tree below each driver within
# its region. Regions are the spans of x between the macro columns, found
# from the placed macros.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
# Columns closer than 10 um, such as the back-to-back pair, count as one
set merged {}
set gap    [expr {10 * $dbu}]
foreach span [lsort -integer -index 0 $columns] {
  lassign $span low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1] + $gap} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set core   [$block getCoreArea]
set edges  [list [$core xMin]]
foreach span $merged {
  lappend edges {*}$span
}
lappend edges [$core xMax]
set ::tile_regions {}
foreach {low high} $edges {
  if {$high > $low + $gap} {
    lappend ::tile_regions [list $low $high]
  }
}

# Region of a point: the region that holds x, else the nearest one, since
# the SRAM clock buffers stand on the columns' pin edges
proc tile_region {x} {
  set best     0
  set distance ""
  set index    0
  foreach region $::tile_regions {
    lassign $region low high
    set away [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance eq "" || $away < $distance} {
      set best     $index
      set distance $away
    }
    incr index
  }
  return $best
}

# Region drivers
set region_cell  BUFx16f_ASAP7_75t_L
set region_count 0
set clock_nets   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" && [$bterm getNet] ne "NULL"} {
    lappend clock_nets [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend clock_nets [$iterm getNet]
      }
    }
  }
}
foreach net $clock_nets {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    dict lappend groups [tile_region $x] [list $iterm $x $y]
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {region sinks} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count  [llength $sinks]
    set name   "clock_region_${region_count}"
    set driver [odb::dbInst_create $block [$db findMaster $region_cell] "${name}_driver"]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output
    $driver setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $driver setPlacementStatus PLACED
    puts [format "Clock tree: %s drives %d sinks of %s in x %.1f to %.1f, at (%.1f, %.1f)" \
      [$driver getName] $count [$net getName] \
      [expr {double([lindex $::tile_regions $region 0]) / $dbu}] [expr {double([lindex $::tile_regions $region 1]) / $dbu}] \
      [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    incr region_count
  }
}

# Clock gates at the centre of their sinks
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [$sink getAvgXY] -> x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    set x [expr {int($sum_x / $count)}]
    lassign [lindex $::tile_regions [tile_region $x]] low high
    set x [expr {min(max($x, $low + 2 * $dbu), $high - 4 * $dbu)}]
    $inst setLocation $x [expr {int($sum_y / $count)}]
    puts [format "Clock tree: %s at the centre of its %d sinks, (%.1f, %.1f), in its region at x %.1f" \
      [$inst getName] $count [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] [expr {double($x) / $dbu}]]
  }
}
detailed_placement
