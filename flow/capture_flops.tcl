# ----------------------------------------------------------------------------
# capture_flops.tcl  Output-ready capture flops beside their select logic
# ----------------------------------------------------------------------------

# m_axis_tready only selects between two precomputed values in front of each
# flop that it reaches, so the port's budget has room for that select and not
# for a long wire. Global placement pulls some of these flops towards their
# loads: u_reorder.drain_ready[0] went 190 um west to decoder 0, and the
# port's path then carried the wire. After global placement, each flop that
# the port reaches and that stands further than capture_reach from the cell
# driving its D pin is moved to that cell. The flop's output then carries the
# wire, with the whole cycle ahead of the select in the copy engine.
set capture_ports {m_axis_tready}
set capture_reach 20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
set seen  0
foreach pin [get_fanout -from [get_ports $capture_ports] -endpoints_only -flat] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  incr seen
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  if {$distance <= $capture_reach} {
    continue
  }
  $inst setLocation $driver_x $driver_y
  incr moved
  puts [format "Capture flop %s moved %.1f um to its D driver %s" [$inst getName] $distance [$driver getName]]
}
puts "Capture flops: $moved of $seen flops behind $capture_ports moved beside their D drivers"
