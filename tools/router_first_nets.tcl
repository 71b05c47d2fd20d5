# ----------------------------------------------------------------------------
# router_first_nets.tcl  laypnr router options for nets routed first
# ----------------------------------------------------------------------------

# Sourced by a level's detailed routing hook, which sets ::first_nets and,
# where the router's own timing is left out, ::route_without_timing to 1.
# Both options are laypnr's own and are added to DETAILED_ROUTE_ARGS.
set options [list -first_nets [list $::first_nets]]
if {[info exists ::route_without_timing] && $::route_without_timing} {
  lappend options -no_timing
}
set ::env(DETAILED_ROUTE_ARGS) [concat $::env(DETAILED_ROUTE_ARGS) $options]
