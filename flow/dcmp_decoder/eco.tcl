# ----------------------------------------------------------------------------
# eco.tcl  Tile repair on the routed database
# ----------------------------------------------------------------------------

# Sizing for setup and hold buffers, with unchanged cells held in place. The
# shared repair (slew repair, repeaters for far loads, buffering) opened
# 3,677 nets on the routed tile, and their reroute stalled at 128 violations
# over bank 4, so the routing stage's database stood unrepaired at -49.7 ps.
# The reroute of the opened nets took 11 to 15 ps of setup (+15.0 ps on the
# routed parasitics came out at -0.4 ps extracted), so the tile aims 25 ps
# above zero.
set eco_global_route_tcl [file join $::env(DESIGN_FLOW_DIR) pre_global_route.tcl]
set eco_setup_margin     25

# Stronger drivers first on the nets that the routed wire takes over the
# slew or load limit
set eco_extra_tcl        [file join $::env(LEVEL_FLOW_DIR) eco_slew.tcl]
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]
