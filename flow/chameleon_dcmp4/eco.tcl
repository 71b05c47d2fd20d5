# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed top
# ----------------------------------------------------------------------------

# Sizing for setup and hold buffers, both to zero, with unchanged cells held
# in place. The full repair opened 4,757 nets on the routed top, and their
# reroute stopped at 17 violations over the tiles; this one opened 100,
# which routed clean. The slew misses of the hops across the tiles stay
# listed, since no repeater can stand over a tile.
set eco_global_route_tcl [file join $::env(LEVEL_FLOW_DIR) pre_global_route.tcl]
set eco_setup_margin     0

# Repeaters first on the hops that detour round the tiles
set eco_extra_tcl        [file join $::env(LEVEL_FLOW_DIR) detour_repeaters.tcl]
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]
