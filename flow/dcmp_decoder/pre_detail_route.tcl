# ----------------------------------------------------------------------------
# pre_detail_route.tcl  Padding, and the clock trunk routed first
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# Clock trunk first
#
# The tree was balanced on the global routes of its trunk nets. Routed
# first, those nets keep their guides and layers, and the signal nets give
# way, so that the extracted arrivals stay as balanced.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend trunk [$net getName]
      break
    }
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 976 "No clock trunk nets to route first"
}
set ::env(DETAILED_ROUTE_ARGS) [concat -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set ::first_nets $trunk
source [file join $::env(DESIGN_FLOW_DIR) .. tools router_first_nets.tcl]
puts "Detailed routing: [llength $trunk] clock trunk nets routed first"
