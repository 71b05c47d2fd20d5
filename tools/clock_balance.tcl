# ----------------------------------------------------------------------------
# clock_balance.tcl  laypnr clock tree balance on global routes
# ----------------------------------------------------------------------------

# Sourced by a level's clock tree hook after the builder. The tree is routed
# globally and evened out on those routes' parasitics, by skew alone.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_clock_tree -no_timing -max_skew 5 -rounds 4
