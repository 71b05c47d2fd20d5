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
# the only horizontal layer over the macros. M6 and M7 keep a small margin
# for the vias of the power grid's M5 to M8 stacks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
