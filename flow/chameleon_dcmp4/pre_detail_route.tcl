# ----------------------------------------------------------------------------
# pre_detail_route.tcl  Padding, and the clock trunk routed first
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# Clock trunk first
#
# The global route keeps the clock nets above the leaves on M6 and M7, but
# in the east band, where the crossbar, the stream's outputs and the supply
# vias fill both layers, the detailed router moved trunk wires onto M4 and
# M5 to clear its violations: 5.7% of the trunk's length ended off M6 and
# M7 against the 5% that the rule allows. Routed first, the trunk nets keep
# their guides' layers and the signal nets give way instead. A trunk net is
# a clock net that drives a buffer, an inverter or a clock gate.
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
  utl::error FLW 975 "No clock trunk nets to route first"
}
set ::env(DETAILED_ROUTE_ARGS) [concat -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set ::first_nets $trunk
set ::route_without_timing 1
source [file join $::env(DESIGN_FLOW_DIR) .. tools router_first_nets.tcl]
puts "Detailed routing: [llength $trunk] clock trunk nets routed first"
