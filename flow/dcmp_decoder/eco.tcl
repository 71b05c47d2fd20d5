# ----------------------------------------------------------------------------
# eco.tcl  Tile repair on the routed database
# ----------------------------------------------------------------------------

# Sizing for setup and hold buffers, with unchanged cells held in place. The
# shared repair (slew repair, repeaters for far loads, buffering) opened
# 3,677 nets on the routed tile, and their reroute stalled at 128 violations
# over bank 4, so the routing stage's database stood unrepaired at -49.7 ps.
# The top's sign-off read setup 4.4 ps better than its repair's last figure;
# the tile aims 5 ps above zero for the flat timing across the levels.
set eco_global_route_tcl [file join $::env(DESIGN_FLOW_DIR) pre_global_route.tcl]
set eco_setup_margin     5
source [file join $::env(DESIGN_FLOW_DIR) eco_sizing.tcl]
