# ----------------------------------------------------------------------------
# routing_layers.tcl  Signal and clock trunk layers, global route capacity
# ----------------------------------------------------------------------------

# Clock nets above the leaf level route on M6 and M7 only. Nets that reach a
# register or macro clock pin are leaves and take the signal range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Capacity
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
