# ----------------------------------------------------------------------------
# post_floorplan.tcl  Scan flops after the floorplan
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_FLOW_DIR) scan_swap.tcl]
