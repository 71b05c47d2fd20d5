# ----------------------------------------------------------------------------
# pre_global_route.tcl  Padding and global route capacity by layer
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]

# Capacity by layer
#
# The reserved M6 and M7 tracks are obstructions, which the router already
# takes out of the capacity (about 27% of each layer), and no cell pin lies
# on either layer. The floorplan's 25% on every layer, meant for pin access
# on the lower layers, thus left only about half of the M6 tracks, and M6 is
# the only horizontal layer over the macros. The cells' pins are on M1 and
# reached from M2 and M3, so only these two keep the margin for pin access.
#
# Capacity is counted in whole tracks of each gcell, and M6 and M7 have
# seven unreserved tracks in one, so a margin of 10% took a seventh of them
# and 5% took the same. With no cell pin on them they keep no margin. M4
# carries no cell pin either and takes the horizontal wires that cross the
# column tops, where the horizontal capacity at every M5 strap is about a
# fifth lower than between the straps, so it keeps only a tenth.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.00
