# ----------------------------------------------------------------------------
# detour_repeaters.tcl  Repeaters on routed hops that detour
# ----------------------------------------------------------------------------

# The share of M6 over a tile pair cannot carry every wire across it, and
# the router takes the rest round through the channel between the rows or
# along the middle column, on M2 and M4: 644 um of wire for a 254 um hop,
# 420 ps at SS and a slew of 1.0 ns at the load. The top can place no cell
# over a tile, but the detour itself runs where cells can stand. Each load
# over the slew limit gets a repeater on its net's routed wire, at the
# placeable wire point furthest from both the driver and the load, which
# splits the detour in two. The slew violators are read with the
# routed parasitics, before anything moves.
set dbu        [$block getDbUnitsPerMicron]
set blocked    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
set core [$block getCoreArea]

proc detour_placeable {x y} {
  global blocked core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Points of a net's routed wire
proc detour_points {net} {
  set points {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $points
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

set violators $::env(REPORTS_DIR)/eco_detour_slew.rpt
report_check_types -max_slew -violators > $violators
set report [open $violators]
set loads  {}
foreach line [split [read $report] "\n"] {
  if {[string match "*VIOLATED*" $line] && [regexp {^(\S+)} $line -> pin_name]} {
    lappend loads $pin_name
  }
}
close $report

set repeaters 0
set skipped   0
foreach pin_name [lsort -unique $loads] {
  set split [string last / $pin_name]
  set inst  [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    incr skipped
    continue
  }
  set load [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$load eq "NULL" || ![$load isInputSignal] || [$load getNet] eq "NULL"} {
    incr skipped
    continue
  }
  set net    [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    incr skipped
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  lassign [$load getAvgXY] -> load_x load_y

  # The placeable wire point furthest from both ends. Along a detour the
  # middle of the channel run is further from either end than the straight
  # distance; on a straight hop over a tile only points near the ends stand
  # clear of it, and that load is left.
  set best  ""
  set score 0
  foreach point [detour_points $net] {
    lassign $point x y
    if {![detour_placeable $x $y]} {
      continue
    }
    set from_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set from_load   [expr {abs($x - $load_x) + abs($y - $load_y)}]
    set nearer      [expr {min($from_driver, $from_load)}]
    if {$best eq "" || $nearer > $score} {
      set best  $point
      set score $nearer
    }
  }
  set straight [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  if {$best eq "" || $score < 0.3 * $straight} {
    incr skipped
    continue
  }
  lassign $best x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name detour_repeater -net_name detour_net
  incr repeaters
}
puts "ECO: $repeaters detour repeaters on loads over the slew limit, $skipped loads left"
