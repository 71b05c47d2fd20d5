# ----------------------------------------------------------------------------
# post_detail_place.tcl  Setup repair on the legalized placement
# ----------------------------------------------------------------------------

# Setup is repaired here with ideal clocks at both corners, so that the clock
# tree starts from a placement within reach of the period. Hold waits for the
# tree.
source [file join $::env(DESIGN_FLOW_DIR) pre_legalize.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup repair
repair_timing_helper -setup

# Legalize the new and resized cells
detailed_placement
optimize_mirroring
utl::info FLW 920 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
