# ----------------------------------------------------------------------------
# pre_global_route.tcl  Padding and global route capacity of the top
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# Capacity by layer, as in the flat block but for M3 and M5
#
# The top's vertical traffic gathers where the east band's strip beside the
# stream's pins meets the banks' corners at the break, and there the global
# route ended with 13 to 19 edges over their full track count on M3 and M5
# with margins of 15% and 10%. Only the cells' pins need M3's margin, and
# M5 carries no cell pin, so M3 keeps 10% and M5 5%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.00

# Tile corners at the channel between the tile rows
#
# Every wire that turns from the channel between the tile rows into the
# middle column or the east band passes a tile's corner, where the tile's
# obstruction ends and the global route counts the corner's gcells as nearly
# free. The detailed route on the patched tile's views left its last
# violations within 4 um of three such corners (shorts and end-of-line
# spacing on M2 to M7, where the router reported the obstruction as taking
# the tracks), so the global route gets 30% less of every layer in a 12 um
# square round each corner that faces that channel.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set half   [expr {round(6.0 * $dbu)}]
set corners 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] ||
      ![regexp {^g_decoder\[\d+\]\.u_decoder$} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      if {$y - [$core yMin] < $half || [$core yMax] - $y < $half} {
        continue
      }
      set region [list [expr {double($x - $half) / $dbu}] [expr {double($y - $half) / $dbu}] \
                       [expr {double($x + $half) / $dbu}] [expr {double($y + $half) / $dbu}]]
      foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.30
      }
      incr corners
    }
  }
}
if {$corners != 8} {
  utl::error FLW 976 "Expected 8 tile corners at the channel between the tile rows, found $corners"
}
puts "Global route capacity: 30% less round $corners tile corners"
