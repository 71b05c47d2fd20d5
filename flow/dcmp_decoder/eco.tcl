# ----------------------------------------------------------------------------
# eco.tcl  Tile repair on the routed database
# ----------------------------------------------------------------------------

# The shared repair, whose detailed route of the opened nets stops after its
# first rounds. Over the tile's bank columns that left 58 violations whose
# count no longer fell, so the router goes on here for up to the 64 rounds
# of the routing stage, and the database is written again.
source [file join $::env(DESIGN_FLOW_DIR) eco.tcl]

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
